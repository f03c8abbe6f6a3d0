Run 015: global routing without overflow, and the whole sign-off of commit e3f3554
===================================================================================

Runs 009 to 014 ended global routing 5 to 8 single tracks over the adjusted
capacity at the east end of the parent-table SRAMs. This run removes the cause
in two steps, each judged at global route on a clean clone before the whole
run, and then runs ``make signoff`` from a clean clone of commit e3f3554 with
an empty build folder on 2026-12-24: the flow at eight threads to GDS and views,
the sign-off command (version 1.6d) at ``-j 12``, and the own checks. The
layout is new; every figure below is from this run unless named otherwise.

.. code-block:: text

   SIGNOFF FAIL llucmajor_trg (not signed off): 28 passed; failed: record; open: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   OPEN  gatesim      18 of 20 items passed, 373 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)
   PASS  slack        42 of 42 items passed, 139 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  drc          3 of 3 items passed, 1381 s
   PASS  lvs          25 of 25 items passed, 1928 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.25151, recorded as 0.45157 (within 0.148)

``record`` failed because the new layout moved the worst setup slack by more
than 2% of the period from the figure recorded from run 012. The figures of
this build were then recorded with
``signoff run ... --only placement,routing,power,slack --record`` on the same
build (its own output folder; ``SIGNOFF PARTIAL``, 4 passed, 8 figures written)
and committed with this record. The two ring runs stay open as the fault of the
command's simulator (run 009); they failed again the same way.

Cause of the last overflow
--------------------------

Run 014's record traced the 8 tracks to the VSS and VDD TopMetal1 stripes at
x = 1638.96 and 1648.96 um, which cross the parent-table SRAMs' east edge
(x = 1643.47 um) and stacked down to every Metal1 rail there, so the gcells
below the lower SRAM and in the channel between the two had 22 to 24
horizontal tracks against 27 to 29 around them.

Step 1, commit 7a87fef: ``flow/pdn_hotspot.tcl`` runs after the power grid and
removes the rail stacks of the stripes within 10 um of that edge, from 120 um
below the lower SRAM up to the upper one. The first try removed the vias only
and left each stack's Metal3 patch behind; the grid check of the placed design
then failed on 63 unconnected Metal3 shapes on VDD and VSS, so the
script also removes a patch under 2 um that holds the centre of a removed via.

.. code-block:: text

   Hotspot: 160 rail-stack vias and 32 patches removed under the VDD stripe at x 1648.96 to 1652.96 um, y 1656.18 to 2092.86 um
   Hotspot: 155 rail-stack vias and 31 patches removed under the VSS stripe at x 1638.96 to 1642.96 um, y 1656.18 to 2092.86 um

Global routing then ended 1 track over, on Metal2 in the gcell at
(1648.8, 1771.2) to (1656.0, 1778.4) um: in the SRAM halo at the lower SRAM's
south-east corner, with 26 nets through it against an adjusted capacity of 27
over both vertical layers.

Step 2, commit e3f3554: the new ``scripts/track_fill.py`` counts the wires
that the detailed router ran across each gcell edge of a routed DEF, apart for
edges inside the cell rows and the others. On the layout of step 1 (cut of 0.2
on Metal2 and Metal3, detailed routing clean) it read:

.. code-block:: text

   layer   dir  tracks  edges in rows: most taken (share, edges)   other edges: most taken (share, edges)
   Metal2  V        15  14 (93%, 3)                                15 (100%, 21)
   Metal3  H        17  16 (94%, 11)                               18 (106%, 2)
   Metal4  V        15  15 (100%, 45)                              15 (100%, 8)
   Metal5  H        17  18 (106%, 2)                               17 (100%, 1)

(A gcell 7.2 um high holds 17 or 18 of the 0.42 um horizontal tracks, so 18 is
a full edge, not a wire off the tracks.) The detailed router used up to 93 and
94% of the Metal2 and Metal3 tracks in the rows and all of them in the halos,
where the track over the capacity lay, so the cut of 0.2 (80%) overstated the
loss. A cut of 0.2 given only over the cell rows, with no layer cut on Metal2
and Metal3, was tried twice on the same database (four threads, by hand). Over
the 15 blocks that the rows form, global routing ended 330 tracks over, at the
gcells where two blocks meet; over runs of whole gcells, one per gcell column
for Metal2 and one per gcell row for Metal3, the router's region cut took far
more than asked (Metal2 capacity 558,752 against 926,743 with the layer cut),
changed Metal4's capacity too, and ended 9,335 tracks over. The cut per region
was dropped. Both layers now get 0.1, the loss measured in
the rows. Before the flow run, the clock-tree database of step 1 was routed
globally on its own, with the flow's routing set-up and at four threads, where
the layer cuts of step 1 gave 3 tracks over (the flow's stage at eight threads
had given 1): 0.1 on Metal2 alone gave 2 tracks over, now on Metal3 at the same
corner, and 0.1 on both gave none. These trials were run by hand from scratch
scripts that are not in the repository. The script was seen to fail on a DEF with no rows
(``track_fill: no cell rows``, exit 1).

.. list-table:: Global and detailed routing of the flow, by step
   :header-rows: 1

   * - layout
     - tracks over the adjusted capacity (most on one edge)
     - detailed-router violations
     - worst setup slack at global route (flow's estimate)
   * - run 014 (a5e0136)
     - 8 (2)
     - 0
     - +0.57 ns
   * - step 1 (the files of 7a87fef), clean clone, flow to detailed routing
     - 1 (1)
     - 0
     - +0.50 ns
   * - step 2 (e3f3554), this run
     - 0
     - 0
     - +0.28 ns

On this run's layout the detailed router took at most 15 of 15 Metal2 tracks
(2 edges) and 16 of 17 Metal3 tracks (11 edges) inside the rows, and routed
clean. The final DEF has the same checksum (df4392c5…) as the trial flow run of
step 2, so the flow repeats at eight threads.

What moved
----------

.. list-table:: Run 014 and run 015 (sign-off figures)
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - setup slack, worst (func, slow)
     - +0.452 ns
     - +0.252 ns
   * - hold slack, worst (shift, fast)
     - +0.014 ns
     - +0.119 ns
   * - clock insertion at the sign-off command, slow
     - 1.939 ns
     - 2.208 ns
   * - cell area
     - 1,323,650 um2
     - 1,331,458 um2
   * - placed cells (fill and taps included)
     - 91,573
     - 93,246
   * - wire length
     - 6,156,370 um
     - 6,186,511 um
   * - power at the workload (typ)
     - 73.17 mW
     - 73.41 mW
   * - static IR drop, VDD / VSS
     - 0.361 / 0.320%
     - 0.361 / 0.320%

The adjustments also steer global placement, which estimates congestion with
the same router, so the cells sit differently. The worst setup path is now
``u_core.u_labeler.u_queue.head[0]`` to ``u_core.u_merge.m2_root[2]``
(+0.252 ns; the frame store's path of run 014, ``fs1.a_rdata`` to
``resolved_roots``, is no longer among the worst four). The flow's finish report
reads the path from ``rst_n`` to a bypass mux (``_078234_/A0``) at -0.00 ns
against its 7.407 ns bound, because it gives the port 1.85 pF where the
sign-off command's extraction gives 0.23 pF; the command read the same path
at +3.080 ns in this run (run 014: +3.518 ns on ``_078179_/A0``).

Own checks of the run
---------------------

.. code-block:: text

   slow_1p08V_125C: skew 0.451 ns against 0.600, insertion 2.307 ns against 3.500
   fast_1p32V_m40C: skew 0.189 ns against 0.600, insertion 0.999 ns against 3.500
   hold buffers        1356       12357.9 um2      0.93 % against 8.00 %    HOLD PASS
   Metal1       1.000 mA/um      0.1764 mA/um   VDD   (636.07, 1104.50)  PASS
   CURRENT PASS
   SCAN PASS: 8 chains
   VIEWS PASS: slow, fast, typ
   RING ones pass, seed1 pass, seed2 pass            (synthesized and final netlist)
   ANTENNA TEST PASS: the check fails on the unprotected gate
   ANTENNA PASS: 0 markers in 31 rules                (strict antenna check, 8 threads)

The clock arrival table (``doc/clock_arrival.rst``) and the layout picture
(``doc/llucmajor_trg_layout.png``, ``make layout-picture``) were taken from
this run's build.

What was not done
-----------------

The chip is not signed off: the two ring runs stay open as a fault of the
command's simulator. This run failed ``record`` as described above; a whole
run of the commit that holds the recorded figures was started next as run 016.
The new layout is not a release.
