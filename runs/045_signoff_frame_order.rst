Run 045: a whole sign-off of the new record combine stage
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on 2026-12-26 from a clean clone
of commit f84f8ee with an empty build folder. It started at 14:54:52 UTC. The
flow, at eight threads, rebuilt trial E5 of run 043 (final DEF MD5
98e515e70a041b0c3fbe1c82e8f5e7d6, as in that trial); the sign-off command
(version 1.6d, at ``-j 12``, no release bars, the kit's extra DRC rules in)
wrote its verdict at 16:37 UTC; the own checks ended at 18:01:30 UTC, and ``make signoff`` exited with an error, because one own
check failed.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, record
   OPEN  gatesim      18 of 20 items passed, 574 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors,
           after: 1522304.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)
   PASS  crossings    13 of 13 items passed, 161 s
   PASS  slack        42 of 42 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  lvs          25 of 25 items passed, 2416 s
   PASS  drc          3 of 3 items passed, 5011 s
   PASS  faults       12 of 12 items passed, 261 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=71641 cell_area_um2=1.34e+06 wire_length_um=6.2984e+06
     power_mw=74.607 setup_slack_ns=0.15687 hold_slack_ns=0.11364

The ring runs fail as in every run since run 014 (``signoff/pending``). With
``--record`` the ``record`` check writes the run's figures and compares none;
the file is committed with this record. The mutant survivors are 17 and 30,
as in runs 027 to 042. The DRC group found no marker, beside 869 Pad.fR
markers where a bond pad meets its I/O cell, which the command does not
count.

Own checks
----------

.. code-block:: text

   slow_1p08V_125C: skew 0.748 ns (2.042 to 2.790) against 0.600  FAIL
                    insertion 2.790 ns against 3.500
   fast_1p32V_m40C: skew 0.303 ns against 0.600, insertion 1.163 ns against 3.500
   hold buffers        2338       22763.5 um2     HOLD PASS
   CURRENT PASS (worst Metal1 rail 0.176 mA/um against 1.000)
   SCAN PASS: 8 chains (1137 flip-flops each, no wrong bit)
   VIEWS PASS: slow, fast, typ
   RING ones pass / RING seed1 pass / RING seed2 pass
   ANTENNA PASS: 0 markers in 31 rules (and its test: 7 markers on the bad layout)
   REACH rst_n at its pin: longest path to a register input 18.362 ns (slow),
   7.390 ns (fast); REACH PASS: every path ends within 30 ns of its assertion
   TSIM JUDGE TEST PASS: 7 cases; TSIM TEST PASS
   TSIM PASS: BENCH PASS ... (all ten bench runs at both corners)
   TSIM PASS: SCAN PASS, 0 timing-check violations (slow and fast)

The clock arrival check failed at the slow corner. The tree of this layout has
2,831 buffers (1,640 in trial E3, whose skew was 0.393 ns), and the branches
behind six clock gates, the output queue's entries 0, 1, 6 and 7 and the
record unit's survivor and written-record registers, arrive 0.5 to 0.55 ns
after the mean of the other flip-flops (``doc/clock_arrival.rst`` of this
run). Commit 13d4014 hangs such branches on earlier nets of the tree; run 046
is its whole run.

Layout
------

Global routing ended 4 tracks over the adjusted capacity on 4 gcell edges at
the east end of the lower parent-table SRAM (run 043), with free tracks on
each; detailed routing left no violation. The hold buffers are 1.70% of the
cell area (1,339,967 um2). The worst setup path is a frame-store read,
``u_core.fs1.a_rdata[0]`` to ``u_core.u_labeler.u_frame_store.resolved_roots[2]``,
+0.157 ns; the worst hold, +0.114 ns at the fast corner in both modes, is from
the record unit's R4 register into the data pins of SRAM ``rc0``.
The static IR drop is 0.44% on VDD and 0.40% on VSS; the power at the workload
is 74.6 mW (internal 55.16, switching 19.43, leakage 0.02 mW).

Record stage
------------

``make record-stage`` on this run's slow corner: the worst setup path into
the register that the combine stage writes is the ``tlo`` and ``thi`` fields',
+0.766 ns; the pixel count has +0.907 ns, ``first`` +1.471 ns, ``last``
+1.529 ns, ``lo`` and ``hi`` +1.006 ns. On run 042's layout these were +0.797,
+1.135, +0.741, +1.104 and +0.876 ns (run 043), so the new frame comparison
costs the stage no slack, and the stage stays 0.6 ns or more clear of the
design's worst path.
