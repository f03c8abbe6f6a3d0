Run 020: whole sign-off of commit ec2ebd4 on a new machine, with the kit's extra DRC rules
======================================================================================

``make signoff`` ran on 2026-12-24 from a clean clone of commit ec2ebd4 with an
empty build folder, on a machine that had replaced the one of runs 017 to 019
(no build of theirs was left). It started at 21:39:38 UTC. The flow, at eight
threads, reached the GDS at 21:49:40; the sign-off command (version 1.6d, at
``-j 12``, no release bars) ran from 21:50:01 and wrote its report at 23:06:36;
the own checks ended at 23:42:00. ``make signoff`` exited 0, because the
verdict was SIGNOFF OPEN and every own check passed.

The flow files are those of release 1.1 (commit 1baf805); the commits since
change the documents, the own checks' records and the sign-off configuration
(the kit's extra DRC rules, turned on by commit d124896). The final DEF has the
same checksum as runs 015 to 017 (MD5 df4392c5462f9bd633a11df6f49c2db0), so the
flow rebuilds the same layout from the committed files on the new machine, and
the layout picture in ``doc/`` stands for it. ``doc/clock_arrival.rst``, which
the run rewrites, came out unchanged.

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   OPEN  gatesim      18 of 20 items passed, 413 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           [open: tool: ...]
           fail final/test=ring: (the same) [open: tool: ...]
   PASS  slack        42 of 42 items passed, 156 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  lvs          25 of 25 items passed, 2305 s
   PASS  drc          3 of 3 items passed, 4594 s
           note: not counted: 869 markers inside black boxes, where a bond pad meets its
           I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  record       18 of 18 items passed, 0 s

   figures: setup_slack_ns=0.25151 hold_slack_ns=0.11923 power_mw=73.414
            wire_length_um=6.1865e+06 cell_area_um2=1.3315e+06 die_area_um2=6.7185e+06

Every figure equals run 017's. This is the first whole plain run with the kit's
extra DRC rules; they found nothing, as in run 019's ``--only drc``, and made
the DRC group take 77 minutes, against 22 in run 017.

The ring runs of ``gatesim`` were tried again, as the tool rows in
``signoff/pending`` ask: the command's simulator (Verilator 5.046, the same
version on this machine) fails them as before.

Own checks (excerpts of the log):

.. code-block:: text

   slow_1p08V_125C: skew 0.451 ns against 0.600, insertion 2.307 ns against 3.500
   fast_1p32V_m40C: skew 0.189 ns against 0.600, insertion 0.999 ns against 3.500
   hold buffers        1356       12357.9 um2   share 0.93 % against 8.00 %   HOLD PASS
   CURRENT PASS
   SCAN PASS: 8 chains
   VIEWS slow: 138 figures, worst difference -0.011 ns at ring_dout slack_max, tolerance 0.025 ns
   VIEWS fast: 138 figures, worst difference -0.012 ns at ring_latch slack_max, tolerance 0.025 ns
   VIEWS typ: 138 figures, worst difference +0.005 ns at ring_dout arrival_max_rise, tolerance 0.025 ns
   RING ones pass / RING seed1 pass / RING seed2 pass   (synthesized and final netlists)
   ANTENNA TEST PASS: the check fails on the unprotected gate
   ANTENNA PASS: 0 markers in 31 rules

The gate-level runs with delays (``make timing-sim``) were not part of the own
checks at this commit; run 021 made them on this run's build.
