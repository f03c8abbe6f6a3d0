run,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,synthesis,4bca021,-1.000,-349.7,,,,2680294,first synthesis of the whole RTL; 74848 cells (70118 without buffers and ties); slack by ideal clocks and fan-out wires before repair
001,global placement,8e3b772,-1.934,-24.3,,,,,scan flip-flops in; worst path output queue byte select
001,detailed placement,8e3b772,0.537,0.0,,,,1924274,after resizing and repair; core utilization 55.8%; 71698 cells at OUT_QUEUE_DEPTH 8
