Run 017: whole sign-off with the release bars of commit 1baf805 (release 1.1)
============================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on 2026-12-24 from a clean clone
of commit 1baf805 with an empty build folder: the flow at eight threads to GDS
and views, the sign-off command (version 1.6d) at ``-j 12`` with the release
bars, and the own checks. It started at 18:50 UTC, the command gave its
verdict at about 19:45, and the own checks ended at 20:01. ``make signoff``
exited 1, because the command's verdict was SIGNOFF FAIL. The flow files are
those of runs 015 and 016, and the final DEF has the same checksum
(df4392c5…): the layout is theirs, and every sign-off figure in
``report.json`` equals run 016's but the bench's own run time. It is release
1.1, and it is not signed off.

.. code-block:: text

   SIGNOFF FAIL llucmajor_trg (not signed off): 29 passed; failed: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   FAIL  gatesim      18 of 20 items passed, 355 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)
   PASS  slack        42 of 42 items passed, 135 s
   PASS  ir           2 of 2 items passed, 645 s
   PASS  drc          3 of 3 items passed, 1328 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 1728 s
   PASS  record       18 of 18 items passed, 0 s

   figures: setup_slack_ns=0.25151 hold_slack_ns=0.11923 power_mw=73.414
            wire_length_um=6.1865e+06 cell_area_um2=1.3315e+06 die_area_um2=6.7185e+06

Under the release bars nothing may stay open, so the two ring runs, which
stand in ``signoff/pending`` as the fault of the command's simulator found in
run 009, count as failed, as they did in run 012. Every other check of the
command passed, ``record`` included, since the figures of this layout were
recorded after run 015.

Before the run, the two ring runs were tried once more on run 016's build with
``signoff run ... --only gatesim`` on an output folder of their own: the same
two items failed with the same message after the same 1,411,199.658 ns.
Under version 1.6d they have now failed five times: in runs 014, 015 and 016,
in this retry, and in run 017.

Own checks of the run
---------------------

.. code-block:: text

   slow_1p08V_125C: skew 0.451 ns (1.940 to 2.390) against 0.600, insertion 2.307 ns against 3.500
   fast_1p32V_m40C: skew 0.189 ns (0.832 to 1.021) against 0.600, insertion 0.999 ns against 3.500
   ARRIVAL PASS: doc/clock_arrival.rst
   share              0.93 % against 8.00 %          HOLD PASS
   CURRENT PASS
   SCAN PASS: 8 chains                               (1,137 flip-flops each)
   VIEWS slow: 138 figures, worst difference -0.011 ns at ring_dout slack_max, tolerance 0.025 ns
   VIEWS fast: 138 figures, worst difference -0.012 ns at ring_latch slack_max, tolerance 0.025 ns
   VIEWS typ: 138 figures, worst difference +0.005 ns at ring_dout arrival_max_rise, tolerance 0.025 ns
   RING ones pass, seed1 pass, seed2 pass            (synthesized and final netlist)
   ANTENNA TEST PASS: the check fails on the unprotected gate
   ANTENNA PASS: 0 markers in 31 rules                (strict antenna check, 8 threads, 16 min)

The views check's port tables (``build/own/views/compare_*.txt``) and the scan
check's chain table are the same as run 016's, line for line. The figures of
the integration notes were taken from this run's reports and own checks.

What was not done
-----------------

No gate-level run with cell delays was made, and the kit's extra DRC rules
were not run (left out at a release of over 10,000 cells), as in run 012.
