Run 030: a clean make signoff with the framing census and four planted faults
=============================================================================

``make signoff`` ran on 2026-12-25 from a clean clone of commit 9a0652d with an
empty build folder. It started at 13:55:51 UTC. The flow, at eight threads,
wrote the final GDS at 14:04:36; the sign-off command (version 1.6d, at
``-j 12``, no release bars, the kit's extra DRC rules in) wrote its verdict at
15:12:29; the own checks ended at 16:02:05. ``make signoff`` exited 0, because
the verdict was SIGNOFF OPEN with only the pending ring runs open and every own
check passed.

Since run 028 only the bench (a label census in the framing run) and the
sign-off configuration's faults changed (run 029). The final DEF of the flow
has the same checksum as runs 015 to 017, 020, 024, 026 and 028, MD5
df4392c5462f9bd633a11df6f49c2db0, so the layout picture in the README stands,
and ``doc/clock_arrival.rst``, which the run rewrites, came out unchanged.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 30 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels
   PASS  bench        15 of 15 items passed, 55 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   OPEN  gatesim      18 of 20 items passed, 388 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           [open: tool: ...]
           fail final/test=ring: (the same) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 670 s
           note: survivor 17 (all): rtl/trg_scan_mux.sv:10: u_scan_mux_0.scan_data stuck at 0 ...
           note: survivor 30 (all): rtl/trg_label_table.sv:361: u_core.u_merge.u_table.flag_carry ...
   PASS  lvs          25 of 25 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 3941 s
   PASS  faults       4 of 4 items passed, 110 s
   PASS  record       18 of 18 items passed, 0 s

Of the report's 92 figures, one differs from run 028's:

.. code-block:: text

   figure                      run 028   run 030
   rtl_simulation_s            46.1      40.5

The power figures come from the workload run, which did not change, and stay
run 028's. ``faults`` planted the four bugs of ``tests/cases/faults`` and each
failed its bench run, the new one the framing run. The ring runs failed under
the command's simulator as in runs 014 to 029.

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
   ANTENNA TEST PASS: the check fails on the unprotected gate
   ANTENNA PASS: 0 markers in 31 rules
   REACH rst_n at its pin: longest path to a register input 15.519 ns (slow), 6.368 ns (fast)
   REACH PASS: every path ends within 30 ns of its assertion
   TSIM JUDGE TEST PASS: 7 cases
   TSIM TEST PASS: the judgement fails the run with a 5 ns clock on its timing checks
   == framing-slow
   TSIM PASS: BENCH PASS, 7781 timing-check violations, none outside the synchronizers after
   301 ns but within 30 ns after a reset assertion
   (and the same verdict for the 17 other runs)
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns
   (slow and fast)

The framing run with delays now ends at 1,186,709 ns of simulated time,
against 1,075,809 ns in run 028, so its census ran on the final netlist with
the layout's delays at both corners, and passed. Its timing misses rose from 7,670 to 7,781 at
the slow corner and from 3,244 to 3,283 at the fast one, all inside the allowed
window after a reset assertion. The own checks took 50 minutes after the sign-off command, and the
whole run 2 hours 6 minutes.

After the run, at 16:14 UTC with nothing else running, ``tb/run_bench.sh`` ran
the bench's ten runs at commit 23bdf84 in 31 s of simulation, the framing run in
3.1 s; the bench took 41 s inside the sign-off command, where other groups
share the machine. A clean clone of commit 23bdf84 then passed CI (``.ci/run``
with an empty HOME): 7 passed, 0 failed, in 407 s.

What this run shows
-------------------

The committed files at 9a0652d rebuild release 1.1's layout from an empty
build folder, and the sign-off command and every own check pass on it but for
the two ring runs, which stay open as a fault of the command's simulator. The
chip is still not signed off. No release run (``--release``) was made of this
commit; release 1.1 stays commit 1baf805.
