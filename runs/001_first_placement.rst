Run 001: first synthesis and placement
======================================

The whole RTL was synthesized at 7.407 ns against the slow corner and placed on
the floorplan of the specification, with scan flip-flops swapped in after the
floorplan and eight chains stitched after global placement. The run is
``make place`` at commit 8e3b772.

Size
----

The first synthesis of the complete RTL gave 74,848 cells, 70,118 without
buffers and ties. After the labeler's and merge unit's own trims the count at
``OUT_QUEUE_DEPTH`` = 8 is 71,698 (5,274 buffers, 10 ties, 8,978 registers,
57,342 logic cells, 67 pads, 8 SRAMs). Depth 4 gives 70,294 and depth 12 gives
72,411, so the parameter moves the size by about 1,400 cells a step of four and
cannot bring it near the estimate of 31,000. The label table's six 256-way
look-ups are the largest part (about 18,000 ``a22oi`` cells), followed by the
labeler's touch and candidate logic and the 16-entry op queue. The
specification's size table was corrected to this count, and the depth stays at
8.

==========================  =========  ==========
figure                      planned    measured
==========================  =========  ==========
logic cells                 31,000     57,342
cells with buffers          n/a        71,698
standard-cell area (scan)   750,000    1,156,116 um2
core                        1.65 mm    1.87 mm
die                         2.37 mm    2.59 mm
==========================  =========  ==========

Timing
------

Slow corner, 5% derate, ideal clocks, placement parasitics:

==========================  ==========  ==========
stage                       WNS (ns)    TNS (ns)
==========================  ==========  ==========
global placement            -1.934      -24.3
detailed placement          +0.537      0
==========================  ==========  ==========

At global placement the worst path was the output queue's byte select
(``u_output.byte_index[1]`` to ``u_output.rec_data[0]``), where weak four-input
gates drove 0.16 pF with slews near 2.8 ns; resizing mended it. After placement
the worst path runs from the labeler's stored roots through the equivalence pick
to ``u_labeler.s2_equivalence[29]``, about 30 cells and 6.28 ns, followed by the
SRAM read into the ``a_rdata`` registers (+0.54 ns), which is the 5.3 ns
clock-to-output of the macro.

.. code-block:: text

   Startpoint: u_core.u_labeler.s1_prior_roots[81]$_DFF_PN0_
   Endpoint: u_core.u_labeler.s2_equivalence[29]$_DFFE_PN0P_
                                     6.277   data arrival time
                           -0.372    6.813   library setup time

What was checked and what was not
---------------------------------

The check step after global placement found no unconstrained endpoint, no
constraint that matches nothing, no illegal SRAM and no unconnected supply. The
equivalence check proved the netlist after global placement equal to the RTL
in functional mode (scan and test mode held off). The floorplan check passed.
Clock tree, routing and hold were not run here; the shift mode is not timed by
the flow yet.
