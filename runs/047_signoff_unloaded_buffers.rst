Run 047: a whole sign-off with the unloaded clock buffers removed, and the views' parasitics
============================================================================================

Run 047 ran the steps of ``make signoff`` on 2026-12-26 from a clean clone of
commit 5c45d5e with an empty build folder: ``make gds views`` (19:42:17 to
19:56:04 UTC, the flow at eight threads), then ``signoff run
signoff/llucmajor_trg.toml -j 10 --record`` (version 1.6d, no release bars,
the kit's extra DRC rules in), and, from 20:12:04, once the command had
written the final DEF, netlist, SPEF and supply currents, the own checks that
read the layout beside the rest of the command's run. The own checks ended at
21:36:32 with no failure, and the command wrote its verdict at 21:29:59. The
checks that read the command's timing tables (``make views-signoff
shift-view record-stage``) ran after it, at 21:36. The flow's final DEF (MD5
19ca33354510aa05b1ba49d006aa2e4a) is that of trial E7 of run 046, the flow of
commit a99d539 from the clock tree on.

The commits since run 046 remove clock buffers that the hanging of late gated
branches leaves without loads, up the tree (a99d539), and make the delivered
SPEF of each corner with the command's capacitance for that corner, the
technology LEF's via resistances, and no parasitics on the nets from the
ports to the pads (b1a7f06), with an own check of the views' port timing
against the command's timing table (5c45d5e).

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, record
   OPEN  gatesim      18 of 20 items passed, 650 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors,
           after: 1522304.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)
   PASS  crossings    13 of 13 items passed, 174 s
   PASS  slack        42 of 42 items passed, 219 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 1050 s
   PASS  lvs          25 of 25 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 5221 s
   PASS  faults       12 of 12 items passed, 412 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=71641 cell_area_um2=1.3293e+06 wire_length_um=6.249e+06
     power_mw=74.54 setup_slack_ns=0.38248 hold_slack_ns=0.12143

Setup +0.382 ns (working mode, slow corner), hold +0.121 ns (both modes, fast
corner), as on trial E7. The ring runs fail as in every whole run since run
014 (``signoff/pending``). The mutant survivors are 17 and 30. DRC with the
kit's extra rules: no marker beside the Pad.fR markers where a bond pad meets
its I/O cell, which the command does not count. Power at the workload 74.54 mW
(internal 55.12, switching 19.41, leakage 0.02 mW); static IR drop 0.44% on
VDD and 0.40% on VSS.

Own checks
----------

.. code-block:: text

   slow_1p08V_125C: skew 0.520 ns (2.040 to 2.560) against 0.600, insertion 2.560 ns
   fast_1p32V_m40C: skew 0.230 ns (0.854 to 1.084) against 0.600, insertion 1.064 ns
   ARRIVAL PASS (both corners and doc/clock_arrival.rst)
   hold buffers        1795       16681.6 um2     HOLD PASS
   CURRENT PASS (worst Metal1 rail 0.1773 mA/um against 1.000)
   SCAN PASS: 8 chains (1137 flip-flops each, no wrong bit)
   VIEWS slow -0.008 ns, fast -0.002 ns, typ -0.006 ns (tolerance 0.025): PASS
   RING ones pass / RING seed1 pass / RING seed2 pass   (synthesized and final netlists)
   ANTENNA PASS: 0 markers in 31 rules (its test: 7 markers on the bad layout)
   REACH rst_n at its pin: longest path to a register input 17.592 ns (slow); REACH PASS
   TSIM JUDGE TEST PASS: 7 cases; TSIM TEST PASS
   TSIM PASS: BENCH PASS ... (all ten bench runs at both corners)
   TSIM PASS: SCAN PASS, 0 timing-check violations (slow and fast)

The clock arrival check, which failed in run 046 on the unloaded buffer, passed.

Views against the command
-------------------------

Run 046's views read the pixel inputs' setup 1.1 to 1.4 ns below the
command's figure and ``ring_dout`` 2.8 ns below (slow corner). Timing the same
netlist once with each SPEF found the cause in the parasitics: the layout
tool's extraction put 1.52 pF on the pad pin of every port net, which the
command's extraction leaves without parasitics; the views session had sourced
the platform's RC file, which writes a tenth of the LEF's via resistances into
the database before extraction; and every corner's file was the nominal
extraction, where the command scales capacitance by 1.12 at the slow corner
and 0.88 at the fast one. Commit b1a7f06 mends the three. ``make
views-signoff`` on run 046's delivered views failed (21 faults at each corner,
pix_data[0] setup -1.134 ns, ring_dout setup -2.814 ns slow, -1.269 ns fast);
on views of run 046's database made as in that commit it passed within
0.038 ns.

On this run's views, made the same way, it failed at its tolerance of the
time, 0.05 ns:

.. code-block:: text

   VIEWS-SIGNOFF slow: 136 endpoints of 36 ports, worst difference +0.058 ns at
     rec_data[7] max rec_data[7], tolerance 0.050 ns
   VIEWS-SIGNOFF FAIL: pix_data[1] min u_core.u_pixel.beat[1]$_DFF_PP0_/D: views 2.889,
     sign-off 2.839, +0.050 ns
   VIEWS-SIGNOFF FAIL: rec_data[7] max rec_data[7]: views 3.671, sign-off 3.612, +0.058 ns

Net by net, the layout tool's extraction of its own database gave long nets
up to 5% less capacitance than the command's (net28056: 0.2842 against
0.2991 pF). OpenROAD's extraction of the database that the flow builds from
the final DEF for the command, with the same rules, equalled the command's
SPEF net by net once scaled (median ratio 1.0000 for capacitance and for
resistance, 90,606 nets), and, read as the slow and fast views, agreed with
the command within 0.011 ns (``pix_data[19]`` hold, slow) and 0.004 ns
(``rec_data[3]`` hold, fast). Commit 34d4ce7 makes the views so, and
commit 5358971 sets the check's tolerance to 25 ps, that of ``make
views-check``. Run 048 is the whole run of that commit.

``make shift-view`` on this run's views: hold +0.123 ns, setup +17.664 ns, with
``core_clk`` propagated; the command read +0.121 ns. ``make record-stage``:
count +1.105 ns, first +1.597 ns, last +1.502 ns, lo and hi +1.166 ns, tlo and
thi +1.215 ns.

Layout
------

The last overflow that global routing reported was 1 track on 1 gcell edge,
after the slew and load repair; the incremental routing after the timing
repair stored no congestion marker, and detailed routing left no violation.
