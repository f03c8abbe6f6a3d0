Run 024: a clean make signoff with the gate-level runs with delays among the own checks
=======================================================================================

``make signoff`` ran on 2026-12-25 from a clean clone of commit 5c0379b with an
empty build folder. It started at 03:06:40 UTC. The flow, at eight threads,
wrote the GDS at 03:15:25; the sign-off command (version 1.6d, at ``-j 12``, no
release bars, the kit's extra DRC rules in) wrote its verdict at 04:29:57; the
own checks ended at 05:17:01. ``make signoff`` exited 0, because the verdict
was SIGNOFF OPEN with only the pending ring runs open and every own check
passed. (A first start at commit 90af1b5 was stopped in its fill step, to run
at the commit that adds the capture edge to the scan run instead.)

The flow files are those of release 1.1 (commit 1baf805). The final DEF of the
flow (``6_final.def``) has the same checksum as runs 015 to 017 and 020, MD5
df4392c5462f9bd633a11df6f49c2db0, and so has the sign-off command's layout
copy with run 020's (5c39cc6ed9892466284c184b4dedd658). ``doc/clock_arrival.rst``,
which the run rewrites, came out unchanged.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   OPEN  gatesim      18 of 20 items passed, 382 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           [open: tool: ...]
           fail final/test=ring: (the same) [open: tool: ...]
   PASS  slack        42 of 42 items passed, 140 s
   PASS  lvs          25 of 25 items passed, 1890 s
   PASS  drc          3 of 3 items passed, 4446 s
   PASS  record       18 of 18 items passed, 0 s

Every figure of the report equals run 020's (setup +0.252 ns at the slow
corner, hold +0.119 ns in shift mode at the fast corner, 73.41 mW), but the
RTL simulation time. The ring runs failed under the command's simulator as in
runs 014 to 023.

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
   TSIM JUDGE TEST PASS: 7 cases
   TSIM TEST PASS: the judgement fails the run with a 5 ns clock on its timing checks
   == workload-slow
   FIGURE trigger_cycles 17.78
   TSIM PASS: BENCH PASS, 2296 timing-check violations, none outside the synchronizers after
   301 ns but within 30 ns after a reset assertion
   (and the same verdict for the 17 other runs: ring, shower +seed=1, shower +seed=2, directed,
   overload +seed=3, framing, reuse and resets at both corners, workload at the fast corner,
   with the counts of run 023)
   TSCAN TEST PASS: the judgement fails the shift with a 4 ns clock on its timing checks
   == scan shift, slow corner, longest delays
   TSIM capture: 9096 bits, 9096 equal to the run without delays, 181 of them unknown in both
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns
   == scan shift, fast corner, shortest delays
   TSIM capture: 9096 bits, 9096 equal to the run without delays, 181 of them unknown in both
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns

Every count of timing-check violations in the eighteen bench runs and both
scan runs equals run 023's, made on run 020's build. The own checks took 47
minutes after the sign-off command, against 36 in run 020, which had the
workload and the ring run alone with delays and no scan run.

The window against the layout
-----------------------------

After the run, at 06:03 UTC, ``make reset-reach`` ran at commit 190cf8d on this
build. ``tools/reset_reach.tcl`` times, with the clear arcs that sign-off and
the flow leave untimed turned on, the longest path from each reset assertion
through the registers' asynchronous clears to any register input:

.. code-block:: text

   slow: REACH rst_n at its pin: longest path to a register input 15.519 ns,
         at u_core.u_labeler.s2_equivalence[28]$_DFFE_PN0P_/D, within 30.000 ns
         REACH core soft reset bit: 13.173 ns (from the core_clk edge, latency included), within 30.000 ns
         REACH pixel link reset bit: 8.858 ns, at u_core.u_resets.u_pix_sync.stages[0]$_DFF_PN0_/RESET_B
   fast: 6.368 ns, 5.404 ns and 3.679 ns
   REACH PASS: every path ends within 30 ns of its assertion

With ``OWN_TSIM_WINDOW_NS=10`` the same target failed (``REACH FAIL: 2 of 3
reach past 10 ns``, exit 2). The timing runs' misses after a reset assertion,
10.83 ns at the latest (run 023), lie inside the timed reach of 15.5 ns, and
the 30 ns window holds it with 14.5 ns to spare. The check is now part of
``make own-checks``; run 024 itself did not run it. ``make own-checks`` at
commit 274d75e then ran once more on this build, from 05:37:03 to 06:20:07 UTC,
and every check passed, ``reset-reach`` included, with the same figures and
counts as above.

What this run shows
-------------------

The committed files rebuild release 1.1's layout from an empty build folder,
and every own check, the gate-level runs with delays of nine bench runs and of
the scan shift and capture included, passes on it within ``make signoff``. The
chip is still not signed off: the two ring runs under the sign-off command's
simulator stay open as a fault of the tool.
