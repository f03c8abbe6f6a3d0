Run 008: first whole sign-off runs
==================================

Two whole runs of the sign-off command were made on the routed, filled chip.
The first read the layout of ``make gds`` at commit 2797ee6; the second read a
layout rebuilt after the fixes below (``make gds views`` with the files of commit ea41fe5,
judged with ``-D layout=build/flow3``). Both ran with ``-j 12`` and without the
kit's extra DRC rules.

First run
---------

The command's netlist reader stopped on the routed netlist, so every check
that reads it (rtl, equiv, structure, crossings, gatesim on the final netlist,
power, ir) ended in an error:

.. code-block:: text

   ERROR: Cannot add cell `\clock_record_0' because a signal with the same name
   was already created

The clock-tree hook had given its added buffers and their output nets the
same names. The nets now carry a ``_net`` suffix. The run also showed three
faults of the constraints and the scan chains:

* The port budgets were written from the mean clock arrival at the registers,
  but at pads the limits count from the clock's edge at its own pad:
  ``input_delay/func: pix_data[0] ... [3.151, 6.151] ns against the pin edge
  (min at most 1, max at least 4)``. Every port now counts from ``-clock``
  alone.
* Each chain began on a core flip-flop, so the wire from its ``pix_data`` pad
  was a crossing into the core that no wire across the die could meet
  (-2.3 ns), and a setup false path on it removed the crossing's bound, which
  ``constrained`` refuses. Each chain now begins on a flip-flop of the pixel
  tree, which times the pad wire against ``pix_clk`` like the pixel port, and
  the false paths are gone. The one lockup latch from the pixel tree into the
  ring tree is bounded by one core period like the other crossings.
* The testbench judged the record port from time zero, which fails on a
  netlist that starts from random contents. It now waits for the first reset.

Second run
----------

.. code-block:: text

   PASS  lock design size placement bench grid antenna crossings parasitics
         electrical macros corners coverage equiv clocks constrained exceptions
         sdc power ir rtl mutants
   FAIL  structure    5 of 6   latch: 10 latches not listed under [[allow]]
   FAIL  slack        40 of 42 setup/func/slow_1p08V_125C: -0.19013 ns,
         u_core.fs1.a_rdata[17] to u_core.u_labeler.u_frame_store.ring_roots[50];
         removal/shift/fast_1p32V_m40C: -0.01456 ns, rst_n to
         u_core.u_resets.u_core_sync.stages[1]/RESET_B
   FAIL  gatesim      18 of 20 synth/test=ring and final/test=ring: ring response
         00000000 does not answer request 10000000
   FAIL  routing      5 of 6   top_layer: 43 nets above Metal5 (the ports, on
         the bond pads' TopMetal2)

The lockup latches are now listed under ``[[allow]]``. The setup miss is the
frame-store read data going through the label table's 256-way look-up into the
labeler's word ring, a path that runs from the north-west SRAMs to the centre
of the die; the flow's own extraction reads it about 0.5 ns better than the
sign-off's. It needs a register stage in the look-up or the label table placed
nearer the frame store. The gate-level failure is the ring run's test-mode
phase only, on both netlists, and was not diagnosed. The decks' results of
this run are in the table below.

The decks found nothing in the cells, the routing or the seal ring. Every
DRC marker and every LVS fault came from the metal fill:

.. code-block:: text

   FAIL  drc   3 of 10   M1Fil.c 6686, TM1Fil.c 184, M3Fil.c 13, AFil.c1 2,
                         GFil.d 2, M2Fil.h 6 windows, M3Fil.h 1 window
   FAIL  lvs  18 of 25   sg13g2_IOPad*: "a wire touches its inner Metal1",
                         16,022 faults over seven pad kinds
   PASS  power ir        power_mw=71.787, drop 0.27% VDD and 0.22% VSS

The fill script skipped every cell named ``sg13g2_*`` when it read drawn
metal, and the I/O cells' subcells carry such names, so their metal was never
seen and fill was placed against it. It now reads every cell through all its
levels, grows the keep-outs of the top metals to 3 um and keeps Activ fill off
the seal ring. The new fill passed an own spacing check of the fill layers in
the reported places and the kit's density deck, except the six Metal2 windows
over the logic between the SRAM pairs (20.6 to 24.0%), where the gaps beside
the pins are narrower than a tile. It has not been judged by the sign-off yet.

The workload's power on the final netlist is 71.8 mW at the typical corner,
against the specification's estimate of about 90 mW.

Clock arrival
-------------

``make own-checks`` on the second run's layout and parasitics, late arrivals of
``core_clk`` from the pad in ns (``scripts/clock_arrival.tcl``), with each
SRAM's internal delay (the middle of its address setup and hold window in the
SRAM Liberty) added to its pin:

.. code-block:: text

   slow_1p08V_125C                     arrival  internal  sampled
   u_core.fs0 A_CLK, B_CLK              1.365    0.793    2.158
   u_core.fs1 A_CLK, B_CLK              1.341    0.793    2.134
   u_core.pt0 A_CLK, B_CLK              1.314    0.793    2.107
   u_core.pt1 A_CLK, B_CLK              1.359    0.793    2.152
   u_core.rc0 A_CLK, B_CLK              1.354    0.793    2.146
   u_core.rc1 A_CLK, B_CLK              1.377    0.793    2.170
   u_core.rc2 A_CLK, B_CLK              1.356    0.793    2.149
   u_core.rc3 A_CLK, B_CLK              1.377    0.793    2.170

   flop group            flops      min      max     mean
   u_core.u_labeler       1594    1.833    2.057    1.951
   u_core.u_merge         4306    1.835    2.229    1.972
   u_core.u_output        1053    1.890    2.335    1.970
   u_core.u_pixel          270    1.841    1.979    1.902
   u_core.u_record        1279    1.830    2.023    1.898
   u_core.u_resets          10    1.849    1.947    1.894
   u_core.u_ring           277    1.842    1.951    1.918

   skew over flops and sampled SRAM pins  0.505 ns (1.830 to 2.335) against 0.600  PASS
   insertion delay from the pad           2.335 ns against 3.500  PASS

   fast_1p32V_m40C: SRAM pins 0.642 to 0.691 plus 0.289 internal, flops 0.784 to 1.022
   skew over flops and sampled SRAM pins  0.238 ns (0.784 to 1.022) against 0.600  PASS
   insertion delay from the pad           1.022 ns against 3.500  PASS

The other own checks passed on the same layout: hold buffers 973 cells,
9,318.8 um2, 0.71% of standard-cell area against 8%; current density of every
supply layer and via within the technology LEF's limits (worst a Metal1 rail
at 0.27 against 1.0 mA/um, Metal2 to Metal5 at most 0.10 against 2.0 mA/um,
TopMetal1 0.40 against 15 mA/um); scan shift through
all eight chains of 1,122 and 1,123 flip-flops with no wrong bit. The kit gives
no current limit for its supply pads, so only their metal was judged.
