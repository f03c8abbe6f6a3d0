Run 016: whole sign-off of commit c27c1bc, the layout of run 015 with its figures recorded
=========================================================================================

``make signoff`` ran on 2026-12-24 from a clean clone of commit c27c1bc (run
015's flow files, with the figures of run 015's build recorded in
``runs/signoff.csv``) with an empty build folder: the flow at eight threads to
GDS and views, the sign-off command (version 1.6d) at ``-j 12``, and the own
checks. It started at 16:52 UTC, the command gave its verdict at 17:48, and
the own checks ended at 18:08 with ``make signoff`` exiting 0. The
final DEF has the same checksum as run 015's (df4392c5…), so the layout and
every sign-off figure are run 015's.

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   OPEN  gatesim      18 of 20 items passed, 354 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)
   PASS  slack        42 of 42 items passed, 138 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  drc          3 of 3 items passed, 1326 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 1932 s
   PASS  record       18 of 18 items passed, 0 s

   figures: setup_slack_ns=0.25151 hold_slack_ns=0.11923 power_mw=73.414
            wire_length_um=6.1865e+06 cell_area_um2=1.3315e+06 die_area_um2=6.7185e+06

Only the two ring runs are open. They stand in ``signoff/pending`` as the fault
of the command's simulator found in run 009, and failed here for the third time
under version 1.6d (runs 014, 015 and 016) with the same message after the same
1,411,199.658 ns. The chip is not signed off.

Own checks of the run
---------------------

.. code-block:: text

   slow_1p08V_125C: skew 0.451 ns against 0.600, insertion 2.307 ns against 3.500
   fast_1p32V_m40C: skew 0.189 ns against 0.600, insertion 0.999 ns against 3.500
   HOLD PASS
   CURRENT PASS
   SCAN PASS: 8 chains
   VIEWS PASS: slow, fast, typ
   RING ones pass, seed1 pass, seed2 pass            (synthesized and final netlist)
   ANTENNA TEST PASS: the check fails on the unprotected gate
   ANTENNA PASS: 0 markers in 31 rules                (strict antenna check, 8 threads, 26 min)

``make clock-arrival`` wrote ``doc/clock_arrival.rst`` byte for byte as committed
from run 015 (the clone's checkout was clean after the run).

CI (``make ci``) passed on commit c27c1bc before the run: 7 passed, 0 failed.

What was not done
-----------------

The layout of runs 015 and 016 was not judged under the release bars and is
not a release; release 1.0 stays commit 20242cf (run 012). Under those bars the
two pending ring runs would count as failed, as in run 012.
