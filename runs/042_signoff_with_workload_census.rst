Run 042: a clean make signoff with the threshold case
=====================================================

``make signoff`` ran on 2026-12-26 from a clean clone of commit 8aa9a28 with an
empty build folder. It started at 02:50:18 UTC. The flow, at eight threads,
wrote the final GDS at 02:57:48; the sign-off command (version 1.6d, at
``-j 12``, no release bars, the kit's extra DRC rules in) wrote its verdict at
04:02:11; the own checks ended at 04:51:47. ``make signoff`` exited 0, because
the verdict was SIGNOFF OPEN with only the pending ring runs open and every own
check passed.

Since run 040 the bench gained the threshold case of run 041, with the trigger
flood's allowance of 3 pulses, and a label census at the end of the workload
run. The final DEF has the same checksum as runs 015 to 017, 020, 024, 026,
028, 030, 032, 034, 036 and 040, MD5 df4392c5462f9bd633a11df6f49c2db0.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 30 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels
   PASS  bench        15 of 15 items passed, 49 s
   OPEN  gatesim      18 of 20 items passed, 348 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors,
           after: 1522304.658 ns: error: ring response 00000000 does not answer request 10000000
           [open: tool: ...]
           fail final/test=ring: (the same) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 663 s
   PASS  lvs          25 of 25 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 3656 s
   PASS  faults       12 of 12 items passed, 179 s
   PASS  record       18 of 18 items passed, 0 s

The figures that differ from run 040's all come from the workload run, whose
activity the power check reads:

.. code-block:: text

   figure                      run 040     run 042
   workload_ns                 729417      830517
   power_mw                    73.41       72.31
   internal_power_mw           54.69       53.75
   switching_power_mw          18.70       18.54
   ir_drop_pct                 0.361       0.356
   workload_energy_nj          53550       60052
   rtl_simulation_s            36.8        35.3

The census added about 100 us of nearly quiet frames to the workload run, so
the mean power fell by 1.5%. That figure is meant to come from the sustained
workload, so commit 2090fb0 took the census out of the workload run again. The
bench of that commit is commit 771b317's, which this run covers in full (its
bench is 771b317's with the workload census added); the power and IR figures
of run 040 stand for it.

Own checks
----------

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

With the layout's delays the directed run gave, at the slow and the fast
corner:

.. code-block:: text

   trigger flood: TRIGGERS rose by 120, 95 pulses with 0 gaps, 97 expected,
     10 after CONTROL bit 0 was cleared
   trigger after a stopped pix_clk: the first 12.83 (slow) and 12.27 (fast)
     core cycles after the clock ran again
   record output disabled with 1 records queued

The timing-check counts of the directed run (4,407 slow, 2,034 fast) and the
workload run (2,410 and 1,256) rose with their length, all in the synchronizers
or within the window after a reset assertion; the other sixteen runs gave run
040's counts exactly. The own checks took 50 minutes after the sign-off
command, and the whole run 2 hours 1 minute.

While the sign-off command ran, a clean clone of commit 793ea9c, whose code
is 8aa9a28's, passed CI (``.ci/run`` with an empty HOME) from 03:16:19 to
03:22:53 UTC: 7 passed, 0 failed.

What this run shows
-------------------

The committed files rebuild release 1.1's layout from an empty build folder,
and the sign-off command and every own check pass on it but for the two ring
runs, which stay open as a fault of the command's simulator. The threshold
case passes on the RTL, on both netlists and with the layout's delays. The
chip is still not signed off, and release 1.1 stays commit 1baf805.
