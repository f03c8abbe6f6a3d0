Run 026: a clean make signoff with the bench cases of run 025
=============================================================

``make signoff`` ran on 2026-12-25 from a clean clone of commit dacad69 with an
empty build folder. It started at 07:52:12 UTC. The flow, at eight threads,
wrote the final GDS at 08:00:21; the sign-off command (version 1.6d, at
``-j 12``, no release bars, the kit's extra DRC rules in) wrote its verdict at
09:03:50; the own checks ended at 09:48:45. ``make signoff`` exited 0, because
the verdict was SIGNOFF OPEN with only the pending ring runs open and every
own check passed.

Since run 024 only the bench and the documents changed (run 025). The final
DEF of the flow has the same checksum as runs 015 to 017, 020 and 024, MD5
df4392c5462f9bd633a11df6f49c2db0, and ``doc/clock_arrival.rst``, which the run
rewrites, came out unchanged.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   OPEN  gatesim      18 of 20 items passed, 300 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           [open: tool: ...]
           fail final/test=ring: (the same) [open: tool: ...]
   PASS  bench        15 of 15 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 568 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  lvs          25 of 25 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 3784 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ops_per_frame=27 bench_trigger_cycles=16.82 synth_cells=71693
   die_area_um2=6.7185e+06 power_mw=73.414 period_ns=7.407 setup_slack_ns=0.25151
   hold_slack_ns=0.11923 timed_endpoints=61710

Of the report's 92 figures, two differ from run 024's:

.. code-block:: text

   figure                      run 024   run 026
   control_mutants_percent     75.0      95.0
   rtl_simulation_s            26.6      20.5

The mutant check's survivors are those of run 025 (17, 30 and 104). The ring
runs failed under the command's simulator as in runs 014 to 025.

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
   == directed-fast
   TSIM PASS: BENCH PASS, 1667 timing-check violations, none outside the synchronizers after
   301 ns but within 30 ns after a reset assertion
   (and the same verdict for the 17 other runs, with the counts of run 025)
   TSCAN TEST PASS: the judgement fails the shift with a 4 ns clock on its timing checks
   TSIM capture: 9096 bits, 9096 equal to the run without delays, 181 of them unknown in both
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns
   (slow and fast)

The own checks took 45 minutes after the sign-off command, and the whole run 1
hour 56 minutes.

What this run shows
-------------------

The committed files at dacad69 rebuild release 1.1's layout from an empty build
folder, and the sign-off command and every own check give on it what runs 024
and 025 gave, with the bench's new cases in every simulation. The chip is still
not signed off: the two ring runs under the sign-off command's simulator stay
open as a fault of the tool.

Not checked
-----------

No release run (``--release``) was made of this commit; release 1.1 stays
commit 1baf805. A hazard in the bench was noted while the cases of run 025 were
written and is not mended: the bench's soft reset task copies the CONTROL value
inside its forked block, so a caller that changed that value before the forked
block first ran would have the new value checked. No caller does so today.
