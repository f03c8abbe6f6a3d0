Constraints for repair after the clock tree
===========================================

The first clock-tree runs started from the placed database (slack +0.537 ns with ideal
clocks) and repaired timing on a layout SDC with the tree built. Three versions of that SDC
were tried, each with both corners loaded.

Leaving ``test_mode`` and ``scan_en`` free, as the closing notes suggest for scan, put
core_clk through the test clock muxes onto the pixel and ring registers. The working mode's
port budgets and crossing bounds then apply to paths that only the test clock forms, and
``ring_dout`` came out at -53 ns against its 50 ns output delay inside a 7.407 ns crossing
bound:

.. code-block:: text

   Startpoint: u_core.u_ring.shift[31]$_DFF_PP0_
   Endpoint: ring_dout (output port clocked by ring_clk)
   Path Group: path delay
                                      -53.006   slack (VIOLATED)

With ``test_mode`` held at 0 and only ``scan_en`` free, the worst paths ran from
``pix_data[7:0]`` to the scan inputs of the chain heads in the middle of the core. As pixel
inputs captured in the core they fall under the one-period crossing bound, which no wire
from the west pads meets. Repair judged the clock out of reach and stopped after 12 s:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from pix_data[7] to
   u_core.u_labeler.s1_prior_roots\[79\]$_DFF_PN0_/SCD, with slack -0.831.

The timer checks the scan inputs even with ``scan_en`` at 0, so the working-mode SDC already
times every shift path for hold. The layout SDC was therefore the working-mode SDC with one
setup exception for the chain heads (later moved into the working-mode SDC itself, since the
sign-off timing needs it too, so the flow now reads that file alone), and a second
pass (``flow/shift_hold.tcl``) repairs hold with the shift-mode SDC, which covers the paths
that the test clock muxes join. That pass found 0.022 ns of worst hold slack and added two
buffers.

======================================  ==========  ==========  =========
layout SDC at the clock tree            setup WNS   setup TNS   hold WNS
======================================  ==========  ==========  =========
scan_en and test_mode free              -53.006     -2195.6     0.100
scan_en free                            -0.831      -31.8       0.100
working mode, chain heads excluded      +0.203      0.000       0.100
======================================  ==========  ==========  =========

Slack here is at the slow corner on placement estimates. The chain-head paths remain in the
working-mode SDC that sign-off reads, where they failed by up to 6.2 ns at the slow corner on
the first routed layouts and by 2.3 ns on the final one. They need an exception there
(``scan_en`` is 0 in that mode), which is outside the layout.
