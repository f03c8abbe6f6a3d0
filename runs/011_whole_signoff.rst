Run 011: whole sign-off with the record registers by their pad
==============================================================

``make signoff`` ran from a clean clone of commit be69090 with an empty build
folder (flow at eight threads, sign-off at ``-j 12``, 50 minutes). It carries the
fixes of run 010: the record-port registers together by the ``rec_clk`` pad,
Metal4 fill in free-grid strips, and 0.15 ns more shift-mode hold on the tester
inputs.

.. code-block:: text

   SIGNOFF FAIL llucmajor_trg (not signed off): 28 passed; failed: record; open: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1331 s
   PASS  lvs          25 of 25 items passed, 1890 s
   fail setup_slack_ns: 0.27141, recorded as -0.19013 (within 0.148)

Every check of the command passed except ``record``, whose file still held run
008's figures, and the two ring runs, which stay open as a fault of the command's
simulator (run 009). The figures were then written with ``--record`` on the
groups that give them, on this run's build, and committed.

The own checks passed except the clock arrival at the slow corner:

.. code-block:: text

   ARRIVAL FAIL: slow_1p08V_125C: skew 0.664 ns over 0.600
   slow_1p08V_125C  0.664  1.428 to 2.092   (insertion 1.948)
   fast_1p32V_m40C  0.267  0.656 to 0.923   (insertion 0.908)

The record-port leaf, aimed 0.3 ns ahead of the flip-flops' mean because it had
come out late while its registers were spread, now came out 0.38 ns ahead of it
(1.428 ns against a mean of 1.808 ns): with the registers together its wires
are short, and the leaf landed within 0.1 ns of its estimate. All other
flip-flops and sampled SRAM pins spread from 1.699 to 2.092 ns. The leaf now
aims at the mean (run 012).

The other own checks passed: hold buffers 1,036 cells and 9,326 um2 (0.70% of
the standard-cell area), current density within the LEF limits, scan shift
through eight chains of 1,137 flip-flops, the views against the flat layout at
three corners (worst difference 12 ps), and the ring run on both netlists from
three starts.

.. list-table:: Main figures of run 011
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func, slow)
     - +0.271 ns
   * - hold slack, worst (shift, fast)
     - +0.024 ns
   * - clock slew, worst
     - 55.5 ps
   * - power at the workload (typ)
     - 73.2 mW
   * - static IR drop
     - 0.36% (4.3 mV)
   * - cell area, utilization
     - 1,324,374 um2, 57.6%
   * - wire length
     - 6.17 m, none on TopMetal1 or TopMetal2
   * - overflow at global routing
     - 7 tracks on 7 edges
   * - DRC markers, LVS faults
     - 0, 0
