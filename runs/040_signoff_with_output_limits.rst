Run 040: a clean make signoff with the new directed cases
=========================================================

``make signoff`` ran on 2026-12-26 from a clean clone of commit f9c5959 with an
empty build folder. It started at 00:42:29 UTC. The flow, at eight threads,
wrote the final GDS at 00:51:12; the sign-off command (version 1.6d, at
``-j 12``, no release bars, the kit's extra DRC rules in) wrote its verdict at
02:02:12; the own checks ended at 02:50:15. ``make signoff`` exited 0, because
the verdict was SIGNOFF OPEN with only the pending ring runs open and every own
check passed. The function checks of run 041 ran beside it from 00:46:46 to
00:59:51, so its DRC took longer than run 036's.

Since run 036 only the bench, the documents and three planted faults changed
(runs 038 and 039). The final DEF of the flow has the same checksum as runs
015 to 017, 020, 024, 026, 028, 030, 032, 034 and 036, MD5
df4392c5462f9bd633a11df6f49c2db0, so the layout picture in the README stands,
and ``doc/clock_arrival.rst``, which the run rewrites, came out unchanged.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 30 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels
   PASS  bench        15 of 15 items passed, 45 s
   OPEN  gatesim      18 of 20 items passed, 484 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors,
           after: 1522304.658 ns: error: ring response 00000000 does not answer request 10000000
           [open: tool: ...]
           fail final/test=ring: (the same) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  lvs          25 of 25 items passed, 1937 s
   PASS  drc          3 of 3 items passed, 4057 s
   PASS  faults       12 of 12 items passed, 179 s
   PASS  record       18 of 18 items passed, 0 s

Of the report's 92 figures, one differs from run 036's:

.. code-block:: text

   figure                      run 036   run 040
   rtl_simulation_s            29.7      36.8

The directed run with its new cases passed on both netlists under the
command's simulator. The ring runs failed as in run 036, at the same time and
with the same 57 errors. ``faults`` planted the twelve bugs of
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

The directed run with the layout's delays gave, at the slow and the fast
corner:

.. code-block:: text

   81 columns with more than four runs, 305 runs past the fourth
   trigger flood: TRIGGERS rose by 120, 96 pulses with 0 gaps, 97 expected,
     11 (slow) and 10 (fast) after CONTROL bit 0 was cleared
   trigger after a stopped pix_clk: the first 12.47 (slow) and 12.92 (fast)
     core cycles after the clock ran again
   record output disabled with 1 records queued

Its timing-check counts rose with its length, from 3,396 to 4,362 at the slow
corner and from 1,667 to 2,017 at the fast one, all in the synchronizers or
within the window after a reset assertion. The other nineteen runs gave run
036's counts exactly. The own checks took 48 minutes after the sign-off
command, and the whole run 2 hours 8 minutes.

What this run shows
-------------------

The committed files at f9c5959 rebuild release 1.1's layout from an empty
build folder, and the sign-off command and every own check pass on it but for
the two ring runs, which stay open as a fault of the command's simulator. The
directed run's new cases (columns with more than four runs, the trigger flood,
a trigger behind a stopped pixel clock, record output disabled with records
queued) pass on the RTL, on both netlists and with the layout's delays at both
corners. The chip is still not signed off. No release run was made of this
commit; release 1.1 stays commit 1baf805.
