Run 031: ring runs tried again, and the random-start runs with the layout's delays
==================================================================================

Short runs on 2026-12-25 on the build of run 030 (commit 9a0652d's clean
``make signoff``, final DEF MD5 df4392c5462f9bd633a11df6f49c2db0), from a clone
at commit 9ad681b. No design, constraint or flow file changed, so the layout
and every layout figure stay run 030's. No whole sign-off was run in this
record; run 032 is the next one.

Ring runs under the sign-off command
------------------------------------

From 16:28:16 to 16:31:03 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only gatesim`` ran on an output folder of its own:

.. code-block:: text

   signoff 1.6d: llucmajor_trg (block, ihp-sg13g2)
   OPEN  gatesim      18 of 20 items passed, 166 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)

The command's version (1.6d) and its simulator (Verilator 5.046) are unchanged,
and so is the failure. The two items stay in ``signoff/pending`` as a fault of
the tool.

Random starts with delays
-------------------------

The bench's run list starts two runs from random register values: the shower
run with seed 2 and the second resets run. The gate-level runs with the
layout's delays started every run from 0, so the second resets run was left
out as a copy of the first, and the shower run with seed 2 differed from seed 1
only in its traffic. The simulator can start the registers from a random draw
of its own, and ``make timing-sim`` now gives those two runs a random start
from seeds 7 and 11 (commits 6ff77fd and 6cea18c), so
every one of the bench's ten runs is simulated with delays.

Both runs passed at both corners on run 030's final netlist and SDF. The checks
before the first release of rst_n, which the judgement does not count, show
that the start took effect, and so does one control bit that started at 1 and
counts as a reset asserted at 0 ns:

.. code-block:: text

   resets_seed_5_start_random_11-slow
   TSIM start: random:11
   TSIM checks before the first release of rst_n: 2598 (first: $setup at 2.104 ns on ...u_record.latest_record[0]$_DFF_PN0_)
   TSIM events: 58 reset assertions
   TSIM PASS: BENCH PASS, 5647 timing-check violations, none outside the synchronizers after 301 ns
   but within 30 ns after a reset assertion

.. code-block:: text

   run                    corner   start 0 (run 030)               random start (run 031)
   shower, seed 2         slow     1487 checks, 694 before release   1526 checks, 733 before release
   shower, seed 2         fast      949 checks, 655 before release    949 checks, 655 before release
   resets, seed 5         slow     3743 checks, 694 before release   5647 checks, 2598 before release
   resets, seed 5         fast     1735 checks, 655 before release   1086 checks, 6 before release
   every run above                 BENCH PASS, TSIM PASS             BENCH PASS, TSIM PASS

The resets run from the random start was run twice, once by hand and once
through ``scripts/timing_sim/run_all.sh``, and gave the same counts. After the
first release of rst_n at 301 ns the two starts give the same timing checks,
line for line (3,049 and 1,080 in the resets run, 793 and 294 in the shower
run, at the slow and fast corners), and the same bench log. The first reset
therefore clears every register that the runs depend on, with the layout's
delays, and the misses' distance from a reset assertion is unchanged.
A start other than 0 or ``random:SEED`` stops the run before the simulator is
called (``TSIM the start must be 0 or random:SEED, not 1x``).

Not checked here: the other eight runs were not run again, since their inputs
did not change, and the whole ``make timing-sim`` with eleven runs at each
corner runs first in run 032.
