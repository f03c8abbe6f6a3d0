Run 046: a whole sign-off with the gated clock branches hung earlier
====================================================================

Run 046 ran the steps of ``make signoff`` on 2026-12-26 from a clean clone of
commit 13d4014 with an empty build folder, in this order: ``make gds views``
(16:51:37 to 17:03:22 UTC, the flow at eight threads), then ``signoff run
signoff/llucmajor_trg.toml -j 10 --record`` (version 1.6d, no release bars,
the kit's extra DRC rules in), and, from 17:16:22, once the command had
written the final DEF, netlist, SPEF and supply currents, ``make -k
own-checks`` beside the rest of the command's run, so that the run ended
within the session. The command wrote its verdict at 18:37:52 UTC; the own
checks ended at 18:41:40 UTC with one failure, the clock arrival check. The final DEF (MD5
b9402d7cda303ea00c5aaabdf799f6ef) is that of trial E6 below.

Cause
-----

Run 045's own clock arrival check measured a skew of 0.748 ns at the slow
corner against 0.6 ns: the tree builder had made 2,831 buffers where trial E3
of run 043 had 1,640, and the branches behind six clock gates (the output
queue's entries 0, 1, 6 and 7, the record unit's survivor and written-record
registers) came 0.5 to 0.55 ns after the other flip-flops. Commit 13d4014
hangs each gate whose flip-flops arrive more than 0.1 ns after the mean on an
earlier net of the tree, as the SRAM clock pins are hung. Trial E6, the flow
of that commit from the clock tree on, judged with ``--only
slack,electrical,crossings,clocks,parasitics`` and ``make clock-arrival``:
setup +0.422 ns, hold +0.122 ns, all five groups passed, skew 0.545 ns slow
and 0.225 ns fast.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, record
   OPEN  gatesim      18 of 20 items passed, 588 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors,
           after: 1522304.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)
   PASS  crossings    13 of 13 items passed, 193 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  electrical   19 of 19 items passed, 214 s
   PASS  clocks       16 of 16 items passed, 377 s
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  lvs          25 of 25 items passed, 2391 s
   PASS  drc          3 of 3 items passed, 5238 s
   PASS  faults       12 of 12 items passed, 430 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=71641 cell_area_um2=1.3278e+06 wire_length_um=6.2699e+06
     power_mw=74.598 setup_slack_ns=0.42194 hold_slack_ns=0.12201

The ring runs fail as in every whole run since run 014 (``signoff/pending``).
With ``--record`` the ``record`` check writes the run's figures and compares
none; the file is committed with this record. The mutant survivors are 17 and
30. The DRC group, with the kit's extra rules, found no marker beside the
Pad.fR markers where a bond pad meets its I/O cell, which the command does not
count. Power at the workload 74.60 mW (internal 55.14, switching 19.44,
leakage 0.02 mW); static IR drop 0.44% on VDD and 0.40% on VSS.

Own checks
----------

.. code-block:: text

   slow_1p08V_125C: skew 0.545 ns (2.054 to 2.600) against 0.600, insertion 2.600 ns
   fast_1p32V_m40C: skew 0.225 ns (0.867 to 1.093) against 0.600, insertion 1.077 ns
   ARRIVAL FAIL: the clock net driven by clkbuf_leaf_4__000463_/X has no parasitics
     (both corners)
   hold buffers        1819       16953.8 um2     HOLD PASS
   CURRENT PASS (worst Metal1 rail 0.175 mA/um against 1.000)
   SCAN PASS: 8 chains (1137 flip-flops each, no wrong bit)
   VIEWS slow: worst difference +0.011 ns, fast -0.012 ns, typ +0.005 ns (tolerance 0.025)
   RING ones pass / RING seed1 pass / RING seed2 pass   (synthesized and final netlists)
   ANTENNA PASS: 0 markers in 31 rules (its test: 7 markers on the bad layout)
   REACH rst_n at its pin: longest path to a register input 17.296 ns (slow),
     7.032 ns (fast); REACH PASS
   TSIM JUDGE TEST PASS: 7 cases; TSIM TEST PASS
   TSIM PASS: BENCH PASS ... (all ten bench runs at both corners)
   TSIM PASS: SCAN PASS, 0 timing-check violations (slow and fast)

The clock arrival check measured the skew and insertion within their limits
and failed on a fault that it reports: the net driven by
``clkbuf_leaf_4__000463_`` carries no parasitics, because it has no load. The
hanging of the gated branches had emptied a leaf buffer, whose removal left
the buffer ahead of it without loads; the clean-up removed only the first.
Commit a99d539 follows each removed buffer up the tree. Trial E7, the flow of
that commit from the clock tree on, removed both buffers and passed the same
five groups of the command (setup +0.382 ns, hold +0.121 ns) and the arrival
check (skew 0.520 ns slow, 0.230 ns fast, insertion 2.560 and 1.064 ns); its
whole run has not been made.

Hand-off views
--------------

``make shift-view`` on this run's views (netlist, fast SPEF and the written
shift-mode constraints read alone into a fresh session):

.. code-block:: text

   shift view: core_clk propagated 1
   shift view: worst hold slack 0.127 ns
   shift view: worst setup slack 17.267 ns

The command read the shift mode's worst hold at the fast corner at
+0.122 ns, from ``u_core.u_pixel.beat[22]`` to the lockup latch
``scan_lockup_0``.

Record stage
------------

``make record-stage`` on this run: the worst setup path into the register
that the combine stage writes is the pixel count's adder, +1.109 ns; ``first``
has +1.635 ns, ``last`` +1.687 ns, ``lo`` and ``hi`` +1.431 ns, ``tlo`` and
``thi`` +1.473 ns. On run 042's layout the same fields had +1.135, +0.741,
+1.104, +0.876 and +0.797 ns (run 043). The design's worst setup path is
``u_core.u_labeler.u_queue.head[1]`` to ``u_core.u_merge.m2_root[1]``,
+0.422 ns.

Layout
------

Global routing ended 11 tracks on 8 gcell edges over the adjusted capacity, at the east end of
the lower parent-table SRAM, with free tracks on each edge; detailed routing
left no violation. The port timing of the views is in the integration notes:
by ``make views-check``'s flat session the pixel inputs' setup at the slow
corner is -0.405 ns against their 4.0 ns budget, where the command reads
+0.938 ns.
