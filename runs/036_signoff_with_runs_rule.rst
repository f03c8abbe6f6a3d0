Run 036: a clean make signoff with the RUNS rule
================================================

``make signoff`` ran on 2026-12-25 from a clean clone of commit 4dda1fb with an
empty build folder. It started at 21:48:55 UTC. The flow, at eight threads,
wrote the final GDS at 21:56:12; the sign-off command (version 1.6d, at
``-j 12``, no release bars, the kit's extra DRC rules in) wrote its verdict at
22:55:47; the own checks ended at 23:42:52. ``make signoff`` exited 0, because
the verdict was SIGNOFF OPEN with only the pending ring runs open and every own
check passed.

Since run 034 only the bench's RUNS check, the interface description and a
ninth planted fault changed (run 035). The final DEF of the flow has the same
checksum as runs 015 to 017, 020, 024, 026, 028, 030, 032 and 034, MD5
df4392c5462f9bd633a11df6f49c2db0, so the layout picture in the README stands,
and ``doc/clock_arrival.rst``, which the run rewrites, came out unchanged.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 30 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels
   PASS  bench        15 of 15 items passed, 41 s
   OPEN  gatesim      18 of 20 items passed, 327 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors,
           after: 1522304.658 ns: error: ring response 00000000 does not answer request 10000000
           [open: tool: ...]
           fail final/test=ring: (the same) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 613 s
           note: survivor 17 (all): rtl/trg_scan_mux.sv:10: u_scan_mux_0.scan_data stuck at 0 ...
           note: survivor 30 (all): rtl/trg_label_table.sv:361: u_core.u_merge.u_table.flag_carry ...
   PASS  lvs          25 of 25 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 3388 s
   PASS  faults       9 of 9 items passed, 165 s
   PASS  record       18 of 18 items passed, 0 s

Of the report's 92 figures, one differs from run 034's:

.. code-block:: text

   figure                      run 034   run 036
   rtl_simulation_s            36.4      29.7

The ring runs failed under the command's simulator as in run 034, at the same
time and with the same 57 errors. ``faults`` planted the nine bugs of
``tests/cases/faults``, each of which failed its bench run.

Own checks
----------

Excerpts of the log, in the order of ``make own-checks``:

.. code-block:: text

   slow_1p08V_125C: skew 0.451 ns against 0.600, insertion 2.307 ns against 3.500
   fast_1p32V_m40C: skew 0.189 ns against 0.600, insertion 0.999 ns against 3.500
   HOLD PASS
   CURRENT PASS
   SCAN PASS: 8 chains
   VIEWS slow: 138 figures, worst difference -0.011 ns at ring_dout slack_max, tolerance 0.025 ns
   VIEWS fast: 138 figures, worst difference -0.012 ns at ring_latch slack_max, tolerance 0.025 ns
   VIEWS typ: 138 figures, worst difference +0.005 ns at ring_dout arrival_max_rise, tolerance 0.025 ns
   RING ones pass / RING seed1 pass / RING seed2 pass   (synthesized and final netlists)
   ANTENNA PASS: 0 markers in 31 rules
   REACH rst_n at its pin: longest path to a register input 15.519 ns (slow), 6.368 ns (fast)
   REACH PASS: every path ends within 30 ns of its assertion
   TSIM JUDGE TEST PASS: 7 cases
   TSIM TEST PASS: the judgement fails the run with a 5 ns clock on its timing checks
   TSIM PASS: BENCH PASS, ... (all ten bench runs at both corners)
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns
   (slow and fast)

The twenty runs with the layout's delays passed with the RUNS check at every
counter check, and gave run 034's timing-check counts exactly, run for run. The
misses that the judgement allows after a reset assertion are all in the two
resets runs, 975 at the slow corner and 267 at the fast one in each. The own
checks took 47 minutes after the sign-off command, and the whole run 1 hour 54
minutes.

What this run shows
-------------------

The committed files at 4dda1fb rebuild release 1.1's layout from an empty
build folder, and the sign-off command and every own check pass on it but for
the two ring runs, which stay open as a fault of the command's simulator. The
bench now holds RUNS to the specified rule on the RTL, on both netlists and
with the layout's delays. The chip is still not signed off. No release run
(``--release``) was made of this commit; release 1.1 stays commit 1baf805.

While the own checks ran, a clean clone of commit 4dda1fb passed CI
(``.ci/run`` with an empty HOME) from 23:11:19 to 23:17:38 UTC: 7 passed, 0
failed.
