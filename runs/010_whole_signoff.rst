Run 010: whole sign-off after the closure
=========================================

``make signoff`` ran from a clean clone of commit 979a60a with an empty build
folder: the flow at eight threads to GDS and views, then the sign-off command at
``-j 12`` and the own checks, 50 minutes in all. It is the first whole run with
the frame-store register stage, the fitted parasitics, the per-branch removal
repair, the two-cut via stacks and the new fill.

.. code-block:: text

   SIGNOFF FAIL llucmajor_trg (not signed off): 26 passed; failed: drc, clocks, record;
   open: gatesim; not applicable: frozen, rebuilt, levels, faults
   fail slew/func/typ_1p20V_25C: 326.11 ps (at most 150), u_core.u_output.rec_valid$_DFFE_PN0P_/CLK;
        11 of 9106 pins over
   fail rule/M4Fil.h: 3 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any
        800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00), (1200.00, 1200.00),
        (1600.00, 1200.00)
   fail setup_slack_ns: 0.43545, recorded as -0.19013 (within 0.148)

Setup, hold, removal, crossings, equivalence, LVS, power, IR drop, coverage and
mutants passed. The ring runs failed on both netlists as in run 008, under their
pending rows (a fault of the command's simulator, run 009), and the own ring
check passed on both netlists from all three starts. Every own check passed:
clock arrival (skew 0.523 ns slow, 0.258 ns fast), hold buffers (1,468 cells,
13,026 um2), current density, scan shift through eight chains of 1,137
flip-flops, the views against the flat layout at three corners, and the ring
run.

Three items failed:

* The eleven record-port registers had been placed over 900 um (from x = 1,328
  to 2,208 um and y = 639 to 2,090 um), so the two buffers of their shared
  clock leaf drove long wires and the slew at their clock pins reached 326 ps
  against 150. In run 008 placement had kept them by the east pads. The clock
  tree step now puts them together by the ``rec_clk`` pad before the leaf is
  built. On a trial layout at four threads the clocks group then passed.
* The two-cut via stacks left less Metal4 in the grid, and three 800 um windows
  between the SRAM pairs fell to 22.8 to 24.7% Metal4 (own count). Metal4 now
  takes the same free-grid strips as Metal2 and Metal3:

  .. list-table:: Metal4 of the 800 um windows at y = 800 um, own count, %
     :header-rows: 1

     * - window x (um)
       - 400
       - 800
       - 1200
     * - run 010
       - 24.73
       - 23.78
       - 22.81
     * - strips on the same layout
       - 34.48
       - 32.78
       - 29.15

  Metal4 over the chip is then 53.2% against the 60% limit.
* ``record`` compares the run's figures with ``runs/signoff.csv``, which still
  held run 008's.

The trial layout for the record leaf also missed shift-mode hold by 0.011 ns at
the fast corner on one chain head (``pix_data[3]`` to a pixel FIFO word's scan
input). The shift-mode repair now keeps 0.15 ns more hold on the tester inputs,
and the next trial passed (setup +0.271 ns, hold +0.024 ns). It also gives each
net of a reset branch its own delay cell, after a trial where the two stages of
a synchronizer hung on two nets and stopped the stage.

.. list-table:: Main figures of run 010
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func, slow)
     - +0.435 ns
   * - hold slack, worst (shift, fast)
     - +0.022 ns
   * - power at the workload (typ)
     - 73.4 mW
   * - static IR drop
     - 0.37% (4.5 mV)
   * - cell area, utilization
     - 1,328,017 um2, 57.7%
   * - die
     - 2,592 um square, 6,718,464 um2
   * - wire length
     - 6.14 m, none on TopMetal1 or TopMetal2
