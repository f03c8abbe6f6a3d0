Run 023: the ring runs tried again, and nine bench runs and the scan shift and capture with the layout's delays
===============================================================================================================

On 2026-12-25, from 02:12 to 02:57 UTC, on the build of run 020 (commit ec2ebd4's
final layout, DEF MD5 df4392c5462f9bd633a11df6f49c2db0). No design or flow file
changed; the own checks of the gate-level runs with delays did.

Ring runs under the sign-off command
------------------------------------

The open tool rows were tried again. From 02:12:02 to 02:14:27 UTC,
``signoff run signoff/llucmajor_trg.toml -j 12 --only gatesim`` ran on an output
folder of its own, from a clone at commit 77563c5 with run 020's build:

.. code-block:: text

   signoff 1.6d: llucmajor_trg (block, ihp-sg13g2)
   OPEN  gatesim      18 of 20 items passed, 143 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)

The command's version (1.6d) and its simulator (Verilator 5.046) are those of
runs 014 to 022, and the two items failed as before. They stay in
``signoff/pending`` as a fault of the tool.

The misses of run 022, explained
--------------------------------

Run 022 had left two findings open: timing-check misses outside the
synchronizers in the resets run (943 at the slow corner, 238 at the fast corner)
and one in the framing run at the slow corner. A monitor,
``scripts/timing_sim/events.v``, now runs beside the testbench as a second top and
prints each reset assertion: ``rst_n`` falling at the chip's pin, and the core
soft reset and pixel link reset bits of CONTROL rising. It prints instead of
dumping waves, so the runs kept their speed (run 022's dump had slowed the
simulator about fifteen times). Every miss of the two runs lies a few
nanoseconds after an assertion of the same run:

.. code-block:: text

   run       corner  assertion by         misses  after the assertion (ns)
   resets    slow    rst_n                829     4.29 to 10.83
   resets    slow    core soft reset      108     6.60 to 7.02
   resets    slow    pixel link reset     6       6.65 to 6.89
   resets    fast    rst_n                238     1.74 to 4.54
   framing   slow    core soft reset      1       4.73

   resets slow: setup of scan flip-flops 924, hold at SRAM pins 18, setup of a clock gate 1
   resets fast: setup of scan flip-flops 220, hold at SRAM pins 18
   framing slow: setup of the FIFO write-side clock gate u_pixel.u_fifo.g_word[3]

The asynchronous clear reaches the registers while their clocks run, and the
cleared registers' outputs reach data inputs at any time in that stretch. The
fast-corner misses of run 022 had been set against the slow run's reset times;
the bench times its resets by the chip's answers, which differ between corners.
The framing run's miss follows the core soft reset that ends its FIFO overflow
case (asserted at 286,479.401 ns), not the stretch with a 4 ns pixel clock
before it. A first version of the monitor also printed stretches of pix_clk
faster than its specified rate: the one in the framing run (271,778.5 to
272,574.5 ns) had no miss outside the synchronizers, so no rule for it was kept.

The judgement (``tools/timing_checks.py``) now allows a setup or hold miss, on
any register, clock gate or SRAM pin, up to 30 ns after a reset assertion. The
window is derived in ``signoff/own.mk`` from the constraints: ``rst_n`` reaches
every synchronizer within 7.407 ns, a synchronizer's output reaches every
register of its domain within about one period (recovery checks), and a cleared
register's output reaches every data input within one period (setup checks),
27.4 ns with 10 ns periods. It is an estimate, not a proved bound; the latest
miss read here is 10.83 ns after its assertion. The specification (section
Resets) clears the registers from the assertion on, and reads no SRAM word that
was written before a reset (sections Frame store, Label table and Record unit);
the kit's SRAM models report a missed check without acting on it, so this rests
on the specification, not on the bench. The rule is tested on made-up inputs
(``scripts/timing_sim/judge_test.py``, in ``make timing-sim-test``): a miss 10 ns
after an assertion passes, one 31 ns after it fails, as do a recovery miss in
the window, a log without the monitor and a monitor line that is not read. With
the window check of the rule taken out of a copy of the judgement, the test
failed its second case.

``+seed`` reaches the bench's generator under the simulator: the shower runs
with seeds 1 and 2 gave 18 and 16 triggers. Their counts of timing-check misses
happen to be equal (1,487 at the slow corner). The resets run draws no random
number, so with every register starting at 0 its second run (``+seed=5``, which
differs only in Verilator's random start) gave the same log; ``make
timing-sim`` leaves it out.

Nine bench runs and the scan shift with delays
----------------------------------------------

From 02:40:17 to 02:50:35 UTC, ``make timing-sim-test timing-sim
timing-scan-test timing-scan`` ran at commit 348f562 on run 020's layout, three
bench runs at a time at four threads each. It wrote the working-mode SDF files
again; the scan-mode ones (which differ from them in some slews) had been
written at 02:38 UTC by a first ``make timing-scan`` at commit dfbed0e, which
passed the same way. Every run passed:

.. code-block:: text

   run               corner  misses  before   synchronizer   reset-synchronizer  after a reset   reset
                             in all  release  first stage    release             assertion       assertions
   workload          slow    2296    694      1600           2                   0               2
   workload          fast    1213    655      558            0                   0               2
   ring              slow    941     694      245            2                   0               5
   ring              fast    747     655      92             0                   0               5
   shower +seed=1    slow    1487    694      791            2                   0               1
   shower +seed=1    fast    949     655      294            0                   0               1
   shower +seed=2    slow    1487    694      791            2                   0               1
   shower +seed=2    fast    949     655      294            0                   0               1
   directed          slow    3337    694      2641           2                   0               1
   directed          fast    1612    655      957            0                   0               1
   overload +seed=3  slow    913     694      217            2                   0               1
   overload +seed=3  fast    732     655      77             0                   0               1
   framing           slow    7659    694      6962           2                   1               5
   framing           fast    3238    655      2583           0                   0               5
   reuse             slow    12845   694      12149          2                   0               1
   reuse             fast    5160    655      4505           0                   0               1
   resets            slow    3205    694      1564           4                   943             49
   resets            fast    1468    655      575            0                   238             49

   TSIM JUDGE TEST PASS: 5 cases
   TSIM TEST PASS: the judgement fails the run with a 5 ns clock on its timing checks
   workload slow: FIGURE trigger_cycles 17.78; fast: 17.22 (ops_per_frame 27.00 at both)

The scan shift through the eight chains of 1,137 flip-flops at 25 MHz
(``tools/timing_scan.sh``, the scan-shift bench with the SDF written from the
scan-mode constraints, the scan-data checks kept) shifted every pattern at both
corners with no timing-check miss at all:

.. code-block:: text

   == scan shift, slow corner, longest delays
   SDF checks: 136132 kept, 67901 of them raised to zero, 0 on SCD dropped
   chain 0  traced 1137  shifted 1137  wrong bits 0  PASS        (and chains 1 to 7 the same)
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns
   == scan shift, fast corner, shortest delays
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns
   TSCAN TEST PASS: the judgement fails the shift with a 4 ns clock on its timing checks

With a 4 ns shift clock at the slow corner every chain broke and the judgement
named the failed setup checks (``make timing-scan-test``). That test also found
that the scan-shift run reports its checks in 10 ps units where the bench's
runs report in 1 ps; the judgement had read every report as 1 ps, and now takes
the unit from the simulator's summary line (commit 77ea1f6). The scan-shift
bench's new ``+period_ns`` was checked in the run without delays too: ``make
scan-shift`` passed on the same netlist at 02:50 UTC.

One capture edge with delays
----------------------------

From 02:53 to 02:57 UTC, at commit 5c0379b on the same build, ``make scan-shift
timing-sim-test timing-scan-test timing-scan`` ran again with a capture edge in
the scan run (``+capture``): random bits fill every chain, ``scan_en`` falls for
one edge of the 40 ns clock, and the shift out prints each chain's captured
bits. ``tools/timing_scan.sh`` first runs the same bench on the same netlist and
models without delays or timing checks as the reference, and the judgement
compares the two bit for bit:

.. code-block:: text

   == scan shift, slow corner, longest delays
   TSIM capture: 9096 bits, 9096 equal to the run without delays, 181 of them unknown in both
   TSIM capture unknown in both: 22 in u_core.fs0
   TSIM capture unknown in both: 32 in u_core.fs1
   TSIM capture unknown in both: 8 in u_core.pt0
   TSIM capture unknown in both: 32 in u_core.rc0
   TSIM capture unknown in both: 32 in u_core.rc1
   TSIM capture unknown in both: 32 in u_core.rc2
   TSIM capture unknown in both: 23 in u_core.rc3
   TSIM PASS: SCAN PASS, 0 timing-check violations, none outside the synchronizers after 100 ns
   == scan shift, fast corner, shortest delays
   (the same lines)
   TSIM JUDGE TEST PASS: 7 cases

The unknown bits lie in the registers behind the SRAMs' read ports: the run
writes no SRAM word, so a read in the capture returns the model's unknown
contents, with and without delays alike. The judgement's test gained two cases:
captured bits equal to the reference pass, and one bit unlike it fails.

What was not done
-----------------

* One capture edge was simulated, from one random state; no test patterns were
  generated, and no fault coverage is claimed.
* The 30 ns window rests on the constraints, not on a measured bound from the
  layout.
