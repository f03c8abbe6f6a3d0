Run 012: whole sign-off with the release bars (release 1.0)
===========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
20242cf with an empty build folder: the flow at eight threads to GDS and views,
the sign-off command at ``-j 12`` with the release bars, and the own checks, 44
minutes in all. Its only change against run 011 is the record-port clock leaf,
which now aims at the flip-flops' mean. It is release 1.0, and it is not signed
off.

.. code-block:: text

   SIGNOFF FAIL llucmajor_trg (not signed off): 28 passed; failed: gatesim, record;
   not applicable: frozen, rebuilt, levels, faults
   fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors, after:
        1411199.658 ns: error: ring response 00000000 does not answer request 10000000
   fail final/test=ring: (the same)
   fail setup_slack_ns: 0.45157, recorded as 0.27141 (within 0.148)
   PASS  drc          3 of 3 items passed, 1253 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 1738 s

Under the release bars nothing may stay open, so the two ring runs, which stand
in ``signoff/pending`` as a fault of the command's simulator (run 009), count as
failed. The own ring check passed on both netlists from all three starts.
``record`` failed because the new clock leaf moved the worst setup path by more
than 2% of the period from run 011's recorded figure. The slack figures of this
build were recorded with ``--record --only slack`` and committed. Every other
check of the command passed, and so did every own check:

.. code-block:: text

   ARRIVAL PASS: slow_1p08V_125C   skew 0.406 ns (1.689 to 2.095), insertion 1.951 ns
   ARRIVAL PASS: fast_1p32V_m40C   skew 0.156 ns (0.765 to 0.921), insertion 0.912 ns
   hold buffers        1029        9199.0 um2        HOLD PASS
   Metal1  1.000 mA/um  0.1841 mA/um  VDD  PASS       CURRENT PASS
   SCAN PASS: 8 chains                               (1,137 flip-flops each)
   VIEWS PASS: slow, fast, typ
   RING ones, seed1, seed2 pass on both netlists

.. list-table:: Run 011 and run 012
   :header-rows: 1

   * - figure
     - run 011
     - run 012
   * - setup slack, worst (func, slow)
     - +0.271 ns
     - +0.452 ns
   * - hold slack, worst (shift, fast)
     - +0.024 ns
     - +0.014 ns
   * - skew, slow / fast
     - 0.664 / 0.267 ns
     - 0.406 / 0.156 ns
   * - insertion, slow / fast
     - 1.948 / 0.908 ns
     - 1.951 / 0.912 ns
   * - power at the workload (typ)
     - 73.17 mW
     - 73.17 mW
   * - static IR drop, VDD / VSS
     - 0.36 / 0.32%
     - 0.36 / 0.32%
   * - cell area
     - 1,324,374 um2
     - 1,323,650 um2
   * - wire length
     - 6.17 m
     - 6.16 m
   * - overflow at global routing
     - 7 tracks
     - 8 tracks

Not run: the kit's extra DRC rules (left out at a release of over 10,000 cells),
and a gate-level run with cell delays.
