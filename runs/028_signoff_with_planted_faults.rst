Run 028: a clean make signoff with the record drop phase and the planted faults
================================================================================

``make signoff`` ran on 2026-12-25 from a clean clone of commit 4f2b7d0 with an
empty build folder. It started at 11:11:12 UTC. The flow, at eight threads,
wrote the final GDS at 11:21:46; the sign-off command (version 1.6d, at
``-j 12``, no release bars, the kit's extra DRC rules in) wrote its verdict at
12:33:46; the own checks ended at 13:25:34. ``make signoff`` exited 0, because
the verdict was SIGNOFF OPEN with only the pending ring runs open and every
own check passed. A first start at commit f077d9b, from 10:55 UTC, was stopped
during the sign-off command's checks to take in the last two bench changes and
the planted faults; nothing of it is used here.

Since run 026 only the bench, the sign-off configuration's faults, the own
checks' settings for the runs with delays and the documents changed (run 027).
The final DEF of the flow has the same checksum as runs 015 to 017, 020, 024
and 026, MD5 df4392c5462f9bd633a11df6f49c2db0, so the layout picture in the
README stands, and ``doc/clock_arrival.rst``, which the run rewrites, came out
unchanged.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 30 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels
   PASS  bench        15 of 15 items passed, 50 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   OPEN  gatesim      18 of 20 items passed, 435 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           [open: tool: ...]
           fail final/test=ring: (the same) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 833 s
           note: survivor 17 (all): rtl/trg_scan_mux.sv:10: u_scan_mux_0.scan_data stuck at 0 ...
           note: survivor 30 (all): rtl/trg_label_table.sv:361: u_core.u_merge.u_table.flag_carry ...
   PASS  lvs          25 of 25 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 4210 s
   PASS  faults       3 of 3 items passed, 79 s
   PASS  record       18 of 18 items passed, 0 s

Of the report's 92 figures, two differ from run 026's:

.. code-block:: text

   figure                      run 026   run 028
   control_mutants_percent     95.0      100.0
   rtl_simulation_s            20.5      46.1

``faults``, not applicable in run 026, now plants the three bugs of
``tests/cases/faults`` and each failed its bench run. The ring runs failed under
the command's simulator as in runs 014 to 027.

The bench's ten runs took 46 s in all inside the sign-off, where other groups
share the machine, against 31 s on their own (run 027); the command notes that
more than 40 s slows gatesim and mutants, which took 435 s and 833 s against
300 s and 568 s in run 026. The record drop phase of the overload run is most
of the rise.

Own checks
----------

Excerpts of the log, in the order of ``make own-checks``:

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
   REACH rst_n at its pin: longest path to a register input 15.519 ns (slow), 6.368 ns (fast)
   REACH PASS: every path ends within 30 ns of its assertion
   TSIM JUDGE TEST PASS: 7 cases
   TSIM TEST PASS: the judgement fails the run with a 5 ns clock on its timing checks
   == overload_seed_3-slow
   TSIM PASS: BENCH PASS, 50926 timing-check violations, none outside the synchronizers after
   301 ns but within 30 ns after a reset assertion
   == overload_seed_3-fast
   TSIM PASS: BENCH PASS, 19269 timing-check violations, (the same)
   == resets-slow
   TSIM PASS: BENCH PASS, 3743 timing-check violations, (the same)
   == resets-fast
   TSIM PASS: BENCH PASS, 1735 timing-check violations, (the same)
   (and the same verdict for the 14 other runs)
   TSCAN TEST PASS: the judgement fails the shift with a 4 ns clock on its timing checks
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns
   (slow and fast)

The resets runs with delays took 20 of the 40 window beats in the last case
near a marker at both corners, as on the RTL, so the new link across the pixel
link reset was simulated with the layout's delays too. Their counts of timing
misses, all inside the allowed window after a reset assertion, are 137 and 161
above run 027's. The overload
run took 15 minutes a corner. The own checks took 52 minutes after the sign-off
command, and the whole run 2 hours 14 minutes.

What this run shows
-------------------

The committed files at 4f2b7d0 rebuild release 1.1's layout from an empty
build folder, and the sign-off command and every own check pass on it but for
the two ring runs, which stay open as a fault of the command's simulator. The
chip is still not signed off. No release run (``--release``) was made of this
commit; release 1.1 stays commit 1baf805.
