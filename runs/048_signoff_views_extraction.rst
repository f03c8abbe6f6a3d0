Run 048: a whole sign-off with the views' parasitics from the final DEF's extraction
====================================================================================

Run 048 ran the steps of ``make signoff`` on 2026-12-26 from a clean clone of
commit 5358971 with an empty build folder: ``make gds views`` (21:15:58 to
21:29:57 UTC, the flow at eight threads), then, once run 047's command had
written its verdict (21:30:27), ``signoff run signoff/llucmajor_trg.toml -j 10
--record`` (version 1.6d, no release bars, the kit's extra DRC rules in), and,
from 21:47:27, once the command had written the final DEF, netlist, SPEF and
supply currents, ``make layout-picture`` and the own checks that read the
layout beside the rest of the command's run. The command wrote its verdict at
23:11:12; the own checks ended at 23:15:45 with no failure, and the checks
that read the command's timing tables (``make views-signoff shift-view
record-stage``) ran after it and passed at 23:16:00. The flow's final DEF (MD5
19ca33354510aa05b1ba49d006aa2e4a) and the command's DEF (MD5
a0ded5b10fdd93b1fcb3d7364a5a99fb) are those of run 047; the commits between
the two runs change how the hand-off views are made and the tolerance of
``make views-signoff``.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, record
   OPEN  gatesim      18 of 20 items passed, 698 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors,
           after: 1522304.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)
   PASS  crossings    13 of 13 items passed, 177 s
   PASS  slack        42 of 42 items passed, 216 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  clocks       16 of 16 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 1115 s
   PASS  lvs          25 of 25 items passed, 2518 s
   PASS  drc          3 of 3 items passed, 5582 s
   PASS  faults       12 of 12 items passed, 461 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=71641 cell_area_um2=1.3293e+06 wire_length_um=6.249e+06
     power_mw=74.54 setup_slack_ns=0.38248 hold_slack_ns=0.12143

Every figure equals run 047's. Setup +0.382 ns (working mode, slow corner),
hold +0.121 ns (both modes, fast corner). The worst pixel input has setup
slack +1.037 ns at the slow corner (``pix_data[16]``) and hold slack +1.675 ns
at the fast corner (``pix_data[1]``), against run 046's +0.938 ns setup at
the slow corner. The ring runs fail as in every whole run since run 014
(``signoff/pending``). The mutant survivors are 17 and 30. DRC with the kit's
extra rules: no marker beside the Pad.fR markers where a bond pad meets its
I/O cell, which the command does not count. Power at the workload 74.54 mW;
static IR drop 0.44% on VDD and 0.40% on VSS.

Own checks
----------

.. code-block:: text

   slow_1p08V_125C: skew 0.520 ns (2.040 to 2.560) against 0.600, insertion 2.560 ns
   fast_1p32V_m40C: skew 0.230 ns (0.854 to 1.084) against 0.600, insertion 1.064 ns
   ARRIVAL PASS (both corners and doc/clock_arrival.rst)
   hold buffers        1795       16681.6 um2     HOLD PASS
   CURRENT PASS (worst Metal1 rail 0.1773 mA/um against 1.000)
   SCAN PASS: 8 chains (1137 flip-flops each, no wrong bit)
   VIEWS slow -0.008 ns, fast +0.002 ns, typ -0.006 ns (tolerance 0.025): PASS
   VIEWS-SIGNOFF slow: 136 endpoints of 36 ports, worst difference +0.011 ns at
     pix_data[19] min u_core.u_pixel.beat[19]$_DFF_PP0_/D, tolerance 0.025 ns: PASS
   VIEWS-SIGNOFF fast: 136 endpoints of 36 ports, worst difference +0.004 ns at
     rec_data[3] min rec_data[3], tolerance 0.025 ns: PASS
   VIEWS-SIGNOFF NOTE: ring_din max and ring_latch min not compared (slow: +47.902
     and +2.076 ns; fast: +50.380 and +0.724 ns, the views' own figures)
   RING ones pass / RING seed1 pass / RING seed2 pass   (synthesized and final netlists)
   ANTENNA PASS: 0 markers in 31 rules (its test: 7 markers on the bad layout)
   REACH rst_n at its pin: longest path to a register input 17.592 ns (slow),
     7.138 ns (fast); REACH PASS
   TSIM JUDGE TEST PASS: 7 cases; TSIM TEST PASS
   TSIM PASS: BENCH PASS ... (all ten bench runs at both corners)
   TSIM PASS: SCAN PASS, 0 timing-check violations (slow and fast)

Hand-off views
--------------

The views' SPEF is OpenROAD's extraction of the database that the flow builds
from the final DEF, scaled to each corner (1.12 slow, 0.88 fast, 1.00
typical); the extraction writes no parasitics for the 43 port-to-pad nets.
Pixel inputs by the delivered views (``make views-check``'s flat session,
pessimism removal off): setup slack +1.037 ns (slow), hold slack +2.099 ns
(typical) and +1.677 ns (fast), against -0.405 ns setup and +1.680 ns hold
(fast) on run 046's views. The record outputs change 3.08 to 4.95 ns after
the ``rec_clk`` edge at the slow corner and 0.97 to 2.16 ns at the fast one.
Clock-to-output from ``core_clk`` to ``rec_data[0]`` at the smallest load of
the models: 10.191 ns slow, 6.210 ns typical, 4.145 ns fast (run 046's views:
9.884, 6.137 and 4.164 ns).

``make shift-view`` (netlist, fast SPEF and the written shift-mode constraints
read alone into a fresh session):

.. code-block:: text

   shift view: core_clk propagated 1
   shift view: worst hold slack 0.122 ns
   shift view: worst setup slack 17.654 ns

The command read the shift mode's worst hold at the fast corner at +0.121 ns.

Record stage
------------

``make record-stage``: the worst setup path into the register that the
combine stage writes is the pixel count's adder, +1.105 ns; ``first`` has
+1.597 ns, ``last`` +1.502 ns, ``lo`` and ``hi`` +1.166 ns, ``tlo`` and
``thi`` +1.215 ns.

Layout
------

The layout is run 047's. The last overflow that global routing reported was 1
track on 1 gcell edge, after the slew and load repair; the incremental routing
after the timing repair stored no congestion marker, and detailed routing left
no violation. The layout picture in ``doc/llucmajor_trg_layout.png`` is this
run's (``make layout-picture``).
