Run 043: frame order by age in the record unit, and the layout that it needs
============================================================================

Short runs and trial layouts on 2026-12-26, on a new machine, on the working
trees that became commits c46bdaa to cac13e8. The whole sign-off of the result
is run 044.

Cause
-----

The combine rule of the specification (section Record unit) took frame x as
earlier than y when (y - x) mod 256 lay in 1 to 127, and the record unit and
the bench's reference model both used it. Once a cluster was 128 frames old,
the frame of a new run counted as earlier than the record's first frame, so
``first``, and the ``tlo`` and ``thi`` of every end that the run reached again,
jumped to the run's frame; the track test then found no end of the long axis
reached in the first frame. Frames exactly 128 apart were earlier in neither
direction.

Fix
---

Every frame held in a record lies at or before the frame of the operation
being written, so the combine stage now orders frames by their age at that
frame, (t - x) mod 256, the larger age being earlier. The combine stage takes
the operation's frame from its pipeline slot; for a JOIN both combinations
use the frame of the JOIN's entry. The specification states the rule, equal
ages, the JOIN, and what a record of a cluster older than 255 frames shows.
The reference model uses the same order and takes a cluster as inexact from a
span of 256 frames.

The directed run has two new cases (bench README, clusters older than 127
frames). With the RTL of commit 3419144 and the new bench, the directed run
fails with six errors; with the new RTL all ten bench runs pass
(``tb/run_bench.sh``):

.. code-block:: text

   error: unexpected record: count 840 frames 157..167 axis0 7..7 axis1 11..16
     axis2 18..23 times 157/157 157/157 157/157 order 111111 fired 1 root 7
   error: missing record: count 840 frames 28..167 ... times 28/28 28/28 28/28
   error: cluster lit in 140 frames from frame 28: count 840 frames 157..167 ...
   error: no trigger for the beat at 1551052.500 ns
   error: missing record: count 165 frames 188..96 axis0 4..8 ... times 188/64 ...
   error: 0 records of the slow track, expected 1
   BENCH FAIL: 6 errors

From 14:16 to 14:26 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only lock,design,bench,coverage,mutants,faults`` on commit fa8aa1b passed
all six groups: the twelve planted faults caught, coverage passed, and the
mutants of the command's draw caught but survivors 17 and 30, the two of
runs 027 to 042.

Layout
------

The first layout of the new RTL (a clean flow run of commit c46bdaa, at eight
threads, with the flow of run 042) met neither timing nor the slew limit at
the sign-off command (``--only slack,electrical,parasitics``):

.. code-block:: text

   FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst remap43726/A
         2.531 ns (at most 2.507), _075794_/Y 2.53 ns
   FAIL  slack        setup/func/slow_1p08V_125C: -0.29946 ns, u_core.u_labeler.
         u_queue.head[2] to u_core.u_merge.m2_root[4]; 2 of 18589 endpoints miss
         hold/shift/fast_1p32V_m40C: -0.28114 ns, pix_data[1] to
         u_core.u_resets.u_pix_sync.stages[0]/SCD; 6 of 27700 endpoints miss

The worst setup path lost 1.92 ns on one net: a two-input AND-OR-invert of
the smallest size, made by the global-route stage's timing repair in the
channel between the parent-table SRAMs, drove 0.19 pF round their east end to
a gate below them, with a 2.48 ns slew. The slew misses were another such net.
The flow repairs slew and load before that timing repair and never after it.
The routed repair ran one round, which ended at +0.09 ns by its own extraction
against its aim of 0.45 ns. The shift-mode hold misses were tester inputs into
the pixel registers: the shift-mode repair after the clock tree had sized the
buffer behind the ``pix_data[1]`` pad down to the smallest, driving 1.5 mm, and
no later repair looks at that mode.

Three trials, each changing only the stages from routing on, judged with
``--only slack,electrical,parasitics``:

=====  ====================================================  =========  =======  ==========
trial  change                                                setup      hold     electrical
=====  ====================================================  =========  =======  ==========
E1     routed repair up to three rounds, then shift-mode     +0.252 ns  +0.078   2 slew
       hold on the routed wires                                         ns       misses
E2     E1, and margins of 15% for the routed slew repair     +0.252 ns  +0.078   2 slew
                                                                        ns       misses
E3     E1, and slew and load repair after the global-route   +0.321 ns  +0.076   pass
       timing repair, 15% of each limit in hand                         ns
=====  ====================================================  =========  =======  ==========

E4 and E5 came after run 044, which stopped on a crossings failure of E3's
scan chains (run 044's record): both have the scan stitching of commit
f23de60, with the rest of E3, and E5 aims the routed repair at 0.6 ns:

=====  ====================================================  =========  =======  ==========
trial  change                                                setup      hold     electrical
=====  ====================================================  =========  =======  ==========
E4     E3 with the new scan stitching; crossings passes      +0.062 ns  +0.115   pass
                                                                        ns
E5     E4, the routed repair aiming 0.6 ns past zero in      +0.157 ns  +0.114   pass
       place of 0.45                                                    ns
=====  ====================================================  =========  =======  ==========

E4's routed repair ended at +0.50 ns by its own extraction, above its aim, on a
path that the command read 0.44 ns worse: a frame-store read whose SRAM output
register drives 0.16 pF into the root look-up. E5's repair reached +0.61 ns,
and its worst path at the command is the next frame-store read, +0.157 ns.
Commit f84f8ee holds E5's aim; E5's layout is the one that run 045 rebuilds.

E2 changed nothing, because the routed repair calls its slew repair only on
limits broken by its own extraction, which read these slews under the limit.
E3's repair found 2 slew and 2 load misses with its margins, resized 58 cells
and put in 18 buffers, and the routed repair's second round had nothing left
to do. E3's worst hold is into an SRAM's data pins from the record unit's R4
register. Commits b539bfc and 7233956 hold E3.

Global routing ends 12 to 13 tracks over the adjusted capacity in the first
layout and in E1 to E3 (first layout: 12 on 9 gcell edges; E3: 13 on 11), and
4 tracks on 4 edges in E4 and E5, against none in run 042's layout. The edges lie at the east end of the lower parent-table
SRAM ``pt1``, below its south-east corner and above its north-east corner,
inside the SRAM halo and the gcells that straddle its edge, where nets turn
round the SRAM's end (the same place as the 1 to 8 tracks of runs 009 to 014,
run 015). The router reports free tracks on every one of them, and detailed
routing was clean in every trial (0 violations, 0 antenna violations). The
cell density around that end is 40 to 70% in 30 um bins (E3); no change was
tried for it.

Hand-off shift-mode constraints
-------------------------------

On the views of trial E3 (netlist, fast SPEF), ``make shift-view`` read the
netlist, the SPEF and a shift-mode file alone into a fresh session:

.. code-block:: text

   the file as make views copied it before commit 46b78dd:
     shift view: core_clk propagated 0
     shift view: worst hold slack -0.152 ns
   the file as make views writes it now:
     shift view: core_clk propagated 1
     shift view: worst hold slack 0.081 ns

The sign-off command read that layout's worst hold at +0.076 ns; the views'
SPEF comes from the layout tool's extraction, not the command's. ``make
views`` fails when the written file propagates no clock; that test (a grep for
a ``set_propagated_clock`` line) exits 1 on the verbatim copy and 0 on the
written file.

Record stage
------------

``make record-stage`` read the command's per-endpoint setup slacks at the
slow corner on trial E3, and on run 042's layout, rebuilt on this machine from
commit 3419144 with the same final DEF (MD5 df4392c5...) and judged with
``--only slack,parasitics`` (setup +0.252 ns, hold +0.119 ns, as in run 042):

.. code-block:: text

   field          run 042's layout   trial E3
   count          +1.135 ns          +1.144 ns
   first          +0.741 ns          +1.666 ns
   last           +1.104 ns          +1.697 ns
   lo and hi      +0.876 ns          +1.267 ns
   tlo and thi    +0.797 ns          +1.255 ns
   fired          +4.200 ns          +4.417 ns
   root           +2.931 ns          +4.042 ns

On E3 the worst path into the record register that the combine stage writes
is the pixel count's adder, at +1.144 ns, as on run 042's layout; the frame
fields, whose order the new comparison sets, have 0.5 to 0.9 ns more slack
than there, and none is near the design's worst path (+0.321 ns, the frame
store). Run 045 gives the figures of the final layout.
