Clock skew at the slow corner
=============================

The tree is built for the flip-flops alone. The SRAM clock pins and the record-port
registers are hung on it afterwards, each group on a buffer of its own fed from the tree net
whose timed arrival comes closest to the group's target: 0.5 ns before the flip-flops' mean
for the SRAMs, which sample about 0.8 ns after their pin at the slow corner, and the mean
itself for the record port. The pixel and ring trees stay local to their muxes, with buffers
ahead of each mux that bring their registers to the core's mean arrival. Skew is read by
``scripts/clock_arrival.tcl`` on the flow's extraction, against 0.6 ns over flip-flops and
sampled SRAM pins.

The first search took tree nets within 600 um of each SRAM. For the frame-store SRAMs in the
north-west corner no net that near came early enough, and they landed 0.155 ns late on the
estimate. Widening the search to 1200 um brought every SRAM within 0.06 ns. After a change of
the RTL the slow corner then failed:

.. code-block:: text

   u_core.rc0.g_word_32.u_macro/A_CLK              1.358    0.793    2.151
   u_core.u_output                                  1053    1.466    2.005    1.904
   skew over flops and sampled SRAM pins  0.685 ns (1.466 to 2.151) against 0.600  FAIL

Three things set the spread. Setup repair delayed the gated branch of output queue entry 7
by 0.3 ns to gain on near misses, the record-port leaf came out 0.25 ns before the mean, and
the branches of rc0 and rc2 shared one tree net with the record leaf. Repair now runs with
``SKIP_LAST_GASP = 1``, which keeps it off the clock tree, and the record leaf searches
within 400 um. That left 0.604 ns, now set by the record leaf at 1.434 ns. A branch that still
comes early on the estimate now gets buffers ahead of its own, and the record leaf aims
0.15 ns after the mean, since its upper-level net routes on Metal4 and Metal5 and comes out
earlier than the estimate.

===========================================  =========  =========  ==========
version                                      slow skew  fast skew  insertion
===========================================  =========  =========  ==========
SRAM search 600 um (earlier RTL)             0.554      not run    1.906
SRAM search 1200 um (earlier RTL)            0.577      0.233      1.857
current RTL, repair free to move clocks      0.685      0.235      2.005
``SKIP_LAST_GASP``, record search 400 um     0.604      0.219      1.896
early branches padded, record leaf +0.15     0.483      0.147      1.919
same flow, RTL of 04debc9, routed repair     0.594      0.250      2.356
===========================================  =========  =========  ==========

Insertion is the latest register arrival from the core_clk pad at the slow corner, against
3.5 ns. The last row is the final layout: a change of the record unit's RTL gave a deeper
tree (mean arrival 1.87 ns from the pad) and the repair on extracted wires followed. The
spread now lies within the flip-flops, from 1.761 ns in the merge unit to 2.356 ns in the
output queue, with the SRAM sampling points between 2.044 and 2.207 ns, so the slow corner
passes with 6 ps to spare. That margin is too small to rely on, and the late registers of the
output queue are the first place to look.
