Repair on extracted wires and the sign-off timing groups
========================================================

The sign-off command could not read the first routed layout. It takes the final DEF with the
technology, cell and SRAM views only, so every pad, corner and bond pad was an unknown master:

.. code-block:: text

   [WARNING ODB-0092] error: unknown library cell referenced (bondpad_70x70) for instance (IO_BOND_pad_core_clk)
   [ERROR ODB-0421] DEF parser returns an error!

The flow now also writes ``build/flow/final/llucmajor_trg.odb``, an OpenROAD database of the
same DEF read with the kit's pad and bond-pad views, and the sign-off configuration names it
as ``files.odb`` beside ``files.def``.

With the layout readable, the timing groups (``--only slack,electrical,clocks``) showed the
core 0.40 ns short at the slow corner, where the flow's own extraction had found +0.116 ns:
sign-off extracts with rules about 11% above nominal. The worst core paths were the union
loop (``u_core.u_labeler.u_queue.head[2]`` to ``u_core.u_merge.m2_eq_root[3]``, -0.396 ns)
and the frame-store read data into the labeler's root look-up (-0.296 ns).

A repair on extracted wires after detailed routing (``tools/route_repair.tcl``) aims 0.35 ns
past zero. Its first try stopped at the unfixable scan lockup path between the pixel and ring
trees (-1.23 ns), so the layout SDC leaves that shift-only path to the shift mode too. One
round then took the flow's worst slack from +0.106 to +0.278 ns in 23 s, with the router's
check clean. A second round stopped the tool with an internal error in its slew repair on the
next netlist, so the hook runs one round.

=====================================  ===============  ==============  ===========
core_clk setup, slow corner            flow extraction  sign-off        worst hold
=====================================  ===============  ==============  ===========
routed, no repair after routing        +0.116           -0.396          +0.106
routed, one round of repair, new RTL   +0.28            -0.160          +0.117
=====================================  ===============  ==============  ===========

Worst hold is over both modes and all three corners as sign-off reads them. In the last row
it is +0.118 ns (working mode) and +0.117 ns (shift) at the fast corner.

The second row is a different netlist (the record unit's RTL changed between the runs), so
the gain is not the repair's alone. What sign-off still fails in the working mode at the slow
corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.3165 ns (at least 0), pix_data[7] to
   u_core.u_merge.u_table.last[62][1]$_DFFE_PN0P_/SCD; 51 of 18345 endpoints miss
   fail setup/func/typ_1p20V_25C: -0.086303 ns (at least 0), pix_data[7] to ...

The five worst are the scan inputs into the chain heads (-2.32 to -0.83 ns) and the lockup
latch (-0.04 ns), which the working-mode SDC times although ``scan_en`` is 0 there. They need
an exception in that SDC, which the layout does not own. The core paths that miss are the
frame-store read data into the labeler (``u_core.fs1.a_rdata[*]``, worst -0.160 ns).
