Run 014: whole sign-off of commit a5e0136, the ring runs tried again, and the strict antenna check
=====================================================================================================

``make signoff`` ran on 2026-12-24 from a clean clone of commit a5e0136 (run 013's
files with the strict antenna check added to the own checks) with an empty build
folder: 48 minutes to the verdict, sign-off command version 1.6d. The routed
layout came out the same as in runs 012 and 013 (the final DEF has the same
checksum as run 013's), so every figure of the README's table stands.

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   OPEN  gatesim      18 of 20 items passed, 379 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  lvs          25 of 25 items passed, 1866 s
   PASS  record       18 of 18 items passed, 0 s

The chip is still not signed off: the two ring runs stay open.

The ring runs tried again
-------------------------

The pending rows of the ring runs name a fault of the sign-off command's
simulator (run 009). Before the whole run, ``signoff run --only gatesim`` was
run on the build of run 013 with version 1.6d of the command. The command's
simulator is still Verilator 5.046, and both ring runs failed from all four
starts with the same message, after the same 1,411,199.658 ns. The whole run
above failed them the same way. The rows stay in ``signoff/pending`` with a reason
that starts with ``tool:``; the own check ``make ring-netlist`` passed again on
both netlists from all ones and two random starts.

The strict antenna check
------------------------

The kit's antenna deck counts a protection diode for a gate wherever any metal
joins the two, also where only a higher metal does, so a lower-metal wire
between the gate and that metal is judged as protected. The flow puts a diode
beside each SRAM input and each gate that an SRAM drives (``flow/route_prepare.tcl``),
but nothing had read the layout with the diode counted only from the layer that
joins it. The new own check (``make antenna-strict``) runs a copy of the kit's
deck, written into the build folder at run time, that counts the diode only
from that layer on, and fails on any marker. ``make antenna-test`` first builds
a 22 um layout with a gate of 0.13 um2 under a 129 um2 Metal1 plate and a 2 um2
diode joined only on Metal2: the kit's deck gave it 0 markers, the strict copy
7 (Ant.b from Metal1 to TopMetal2), so the check fails it, and the test
fails if it ever passes (seen with the plate cut to 6.8 um2).

.. list-table:: Strict antenna check on the final GDS
   :header-rows: 1

   * - layout
     - markers
     - time
   * - run 013 (same layout), 15 threads, by hand before the check was written
     - 0 in 31 rules
     - 24 min
   * - run 014, ``make antenna-strict``, 8 threads
     - 0 in 31 rules
     - 29 min

In the whole run the strict check and its test failed with no report: the
deck wrote none for a relative report path, and the check failed as one that
cannot run. Commit ae03f86 gives it absolute paths; both targets were then run
again on the same build, with the result in the table.

Hand-off views
--------------

The slow corner's timing model was written a second time from run 013's
database, from the working mode's constraints without ``set_driving_cell``.
It came out byte for byte the same as the one written with it, so the chip's
Liberty carries no board driver in its arcs. Each corner's view was already
written in a session of its own. ``make views-check`` passed at all three
corners in this run, worst difference +0.012 ns (slow), -0.012 ns (fast) and
+0.005 ns (typical) against a tolerance of 0.025 ns.

Own checks of the run
---------------------

.. code-block:: text

   slow_1p08V_125C: skew 0.406 ns against 0.600, insertion 1.951 ns against 3.500
   fast_1p32V_m40C: skew 0.156 ns against 0.600, insertion 0.912 ns against 3.500
   share              0.69 % against 8.00 %          (hold buffers)
   CURRENT PASS                                       (worst Metal1 0.1841 of 1.000 mA/um)
   SCAN PASS: 8 chains
   VIEWS PASS: slow, fast, typ
   RING ones pass, seed1 pass, seed2 pass             (synthesized and final netlist)

What was not done
-----------------

Global routing ended with the same 8 tracks over the adjusted capacity (at most
2 on one edge, in the column of TopMetal1 stripes just east of the parent-table
SRAMs' halo); detailed routing is clean. The gcells
that overflow have a horizontal capacity of 22 to 24 tracks against 27 to 29
around them. Read against the database, the parent-table SRAMs end at x =
1643.47 um, so these columns lie over their east end, below the lower SRAM and in
the channel between the two, where nets turn round the SRAMs. The VSS and VDD
TopMetal1 stripes at x = 1638.96 and 1648.96 um cross that edge and stack down to
every rail in those columns (31 and 32 stacks between 120 um below the lower SRAM
and the upper one). Leaving those stacks out, with the rails fed by the same nets'
stripes 60 um to each side, is the next fix to judge at global route; it was
written but not run in this session, and no new layout was made, so this item
stays open as in run 009.
