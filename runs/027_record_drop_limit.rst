Run 027: RECORDS_DROPPED at its limit, root labels checked, and the ring runs tried again
=========================================================================================

Short runs on 2026-12-25 on the build of run 026 (commit dacad69's clean
``make signoff``, final DEF MD5 df4392c5462f9bd633a11df6f49c2db0). No design,
constraint or flow file changed, so the layout and every layout figure stay
run 026's. The bench gained two checks and lost a hazard, the specification
gained a sentence on the sweep's record rate, and the sign-off command's
function groups and the own runs with delays ran again on that build. No
whole sign-off was run in this record.

Ring runs under the sign-off command
------------------------------------

The open tool rows were tried first. From 10:05:27 to 10:08:14 UTC,
``signoff run signoff/llucmajor_trg.toml -j 12 --only gatesim`` ran on an output
folder of its own, from a clone at commit dacad69 with run 026's build:

.. code-block:: text

   signoff 1.6d: llucmajor_trg (block, ihp-sg13g2)
   OPEN  gatesim      18 of 20 items passed, 165 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)

The command's version (1.6d) and its simulator (Verilator 5.046) are unchanged,
and so is the failure. The function groups below ran the two items once more,
with the same result. They stay in ``signoff/pending`` as a fault of the tool.

RECORDS_DROPPED at its limit
----------------------------

Run 025 left mutant 104 (RECORDS_DROPPED written as 0xffdf instead of 0xffff
at its limit) standing, on the reasoning that 65,535 dropped records take far
longer than a short run. That was not worked out. The record port sends one
record in 32 core cycles, 0.84 a frame, so every record beyond that is
dropped, and with both thresholds at 1 a single pixel is a track. The
simulation runs at about 440 us of simulated time a second here, so some
25,000 frames of single-pixel tracks take about 11 s.

Early versions of the phase offered more tracks a frame than the chip can
send out, and showed a limit that the specification did not state. The sweep
has one output request out at a time, and it goes back to any flagged root that
it finds meanwhile, so the label table passes at most about 4.2 records a
frame to the output queue or to RECORDS_DROPPED. Beyond that, expired flagged
roots hold their labels longer than 12 frames plus one pass, and fresh labels
run short. Over 3,000 frames in the overload run (records put out are
RECORDS_SENT and RECORDS_DROPPED together, about 30 of them from before the
phase):

.. code-block:: text

   tracks a frame   records put out   runs without a label (LABELS_EXHAUSTED rise)
   3                9,032             0
   4                12,032            0
   5                12,598            2,384
   6                12,623            5,359
   8                12,634            11,348

Four a frame ran short 18 times in 21,000 frames, and 3.5 a frame (four and
three in turn) not once in 25,000. The plan's label budget now states the
limit, and the design review lists it as B1: text only, of low severity,
because the record port drops such records in any case and only fresh labels
for other clusters are at risk.

The overload run now ends with the phase at 3.5 tracks a frame (commit 3706621).
Once the model counts more than 65,735 records dropped, RECORDS_DROPPED is read
four times with a full beat queue behind each read, and each read must be
0xffff. The phase's records are counted, not matched, since single pixels
repeat their content every 256 frames, and ``rec_trigger`` is disabled because
the triggers come faster than the pin shows them. The counter checks now take
RUNS, ENTRIES and RECORDS_DROPPED as saturating values. The mutant, applied by
hand to a copy of the RTL, now fails the run:

.. code-block:: text

   5187761.000 ns: error: RECORDS_DROPPED reads fff4 with over 65735 records dropped
   5197561.000 ns: error: RECORDS_DROPPED reads fffe with over 65735 records dropped
   5207361.000 ns: error: RECORDS_DROPPED reads fff5 with over 65735 records dropped
   5217161.000 ns: error: RECORDS_DROPPED reads fff3 with over 65735 records dropped
   5324361.000 ns: error: record drop limit: RUNS is 65509, expected 65535..65535
   5324361.000 ns: error: record drop limit: RECORDS_DROPPED is 65528, expected 65535..65535

The hand copy changed the counter module, so RUNS, which also passes its limit
in the phase, failed too. The RTL passes:

.. code-block:: text

   5324361.000 ns: record drop limit: 25090 frames, RECORDS_SENT 21101, RECORDS_DROPPED 65535
                   with 87302 records expired

The watchdog's default rose from 2 ms to 6 ms of simulated time. All ten runs
now take 31 s on this machine, against 18 s.

Root labels by number
---------------------

The case on chosen labels (run 025) put six tracks on labels 20, 61, 102, 143,
184 and 225 and checked no label number. Their records must now carry exactly
these roots (commit 31b90e7). A copy of the RTL whose records carry the root
with bit 0 inverted passed all ten runs of the bench at commit 21de440, before
the check, and now fails the directed run:

.. code-block:: text

   10517.060 ns: error: spread label case: records on root labels 21 60 103 142 185 224,
                 expected 20 61 102 143 184 225

The bench's soft reset task now takes the CONTROL value that it restores
before it forks, which mends the hazard noted in run 026.

Function groups of the sign-off command
---------------------------------------

From 10:17:23 to 10:24:33 UTC, at commit 21de440 on run 026's build, while the
runs with delays below shared the machine:

.. code-block:: text

   signoff run signoff/llucmajor_trg.toml -j 12 --only lock,design,bench,coverage,mutants,gatesim
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 47 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 75 s
   OPEN  gatesim      18 of 20 items passed, 220 s
           fail synth/test=ring: (as above)
           fail final/test=ring: (as above)
   PASS  mutants      2 of 2 items passed, 429 s
           note: survivor 17 (all): rtl/trg_scan_mux.sv:10: u_scan_mux_0.scan_data stuck at 0 ...
           note: survivor 30 (all): rtl/trg_label_table.sv:361: u_core.u_merge.u_table.flag_carry ...
   figures: bench_ops_per_frame=27 bench_trigger_cycles=16.82

.. code-block:: text

   figure                         run 026        run 027
   mutants caught, all modules    28 of 30       28 of 30 (93%)
   mutants caught, control        19 of 20       20 of 20 (100%), mutant 104 by test=overload,seed=3
   rtl_simulation_s               20.5           42.3 (with the runs with delays beside it)
   ops_per_frame                  27.00          27.00
   trigger_cycles                 16.82          16.82

The draw was the same. The bench's runs took 31 s together on their own,
inside the 40 s that the command asks for, and 42 s here beside three
gate-level simulations with delays. The root-label check came after this run.

Runs with delays
----------------

``make timing-sim`` ran with an output folder of its own on the same build,
from 10:17 to 10:38 UTC at commit 21de440. All 18 runs passed, the overload run
with its new phase at both corners:

.. code-block:: text

   overload_seed_3-slow  TSIM PASS: BENCH PASS, 50926 timing-check violations, none outside the
                         synchronizers after 301 ns but within 30 ns after a reset assertion
   overload_seed_3-fast  TSIM PASS: BENCH PASS, 19269 timing-check violations, (the same)
   (the other sixteen runs: TSIM PASS, as in run 026)

The overload run took 19 minutes at each corner, against about 20 s before, so
it now starts first and each run may take an hour (commits 21de440 and
e59c7e4).

A frame kept across a pixel link reset
--------------------------------------

A pixel link reset leaves the slot-valid vector alone, so a frame that the core
took whole before it stays valid and the next frame links to it. The model
took every frame in progress at a link reset as cut, and the bench sent an
empty frame after the release so that the difference never showed. In the
resets run's cases near a marker the bench knows from RUNS which beats the core
took, and there the model now keeps the slot valid (commit c95b7b1). The last
case gives 20 beats on the RTL, the first window frame whole, and the frame
after its release now carries a pixel on that frame's pixel in column 0, with
both thresholds lowered to 2 pixels and a span of 1, so the pair must fire. A
copy of the RTL that clears the slot-valid vector when the core resynchronizes
after the reset passed all ten runs at commit 47ee5f1 and fails both resets
runs now:

.. code-block:: text

   375000.000 ns: error: no trigger for the beat at 373842.500 ns
   378500.000 ns: error: missing record: count 2 frames 201..202 axis0 0..0 axis1 11..11 ...

Faults planted by the sign-off command
--------------------------------------

The three bugs above are now patches in ``tests/cases/faults``, each with the
bench run that must fail, under ``[[fault]]`` in the sign-off configuration
(commit 4f2b7d0). From 11:03:47 to 11:07:35 UTC, at that commit on run 026's
build:

.. code-block:: text

   signoff run signoff/llucmajor_trg.toml -j 4 --only faults
   PASS  faults       3 of 3 items passed, 228 s
   records_dropped_limit    caught by bench:run/test=overload,seed=3: BENCH FAIL: 6 errors, after:
                            5187761.000 ns: error: RECORDS_DROPPED reads fff4 with over 65735 ...
   link_reset_clears_slots  caught by bench:run/test=resets: BENCH FAIL: 2 errors, after:
                            375000.000 ns: error: no trigger for the beat at 373842.500 ns
   record_root_bit          caught by bench:run/test=directed: BENCH FAIL: 1 errors, after:
                            10517.060 ns: error: spread label case: records on root labels 21 60 ...

What was not done
-----------------

No whole sign-off was run in this record, and the layout checks, timing and
the other own checks were not repeated, since none of their inputs changed.
Survivors 17 and 30 stay, with their reasons in ``tb/README.rst``. The bench
weaknesses listed there stay: labels are checked by number only in the case on
chosen labels, and a label freed while in use is seen only where the census
runs. The function groups and the runs with delays above ran before the last
two bench changes, which come into run 028, a whole sign-off at commit 4f2b7d0.
