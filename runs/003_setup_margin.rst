Setup margin for repair
=======================

The first routed layout met setup on the estimates at every stage but not after extraction.
Repair ran with no setup margin at the clock tree and at global routing, and the union loop of
the merge unit came out 0.50 ns short at the slow corner:

.. code-block:: text

   Startpoint: u_core.u_labeler.u_queue.head[2]$_DFF_PN0_
   Endpoint: u_core.u_merge.m2_eq_root[2]$_DFFE_PN0P_
                                    -0.50   slack (VIOLATED)

The estimates read about 0.5 ns better than the extracted layout (+0.207 at the tree, -0.32
at global routing, -0.50 routed). With ``SETUP_SLACK_MARGIN = 0.4`` the same flow kept
+0.43 ns at global routing and met setup on the routed layout.

================================  =========  ===========  ==========  ============
setup slack of core_clk (ns)      tree       global rte   routed      routed nets
================================  =========  ===========  ==========  ============
no margin                         +0.207     -0.32        -0.50       85,215
``SETUP_SLACK_MARGIN = 0.4``      +0.397     +0.43        +0.116      85,951
================================  =========  ===========  ==========  ============

The routed figures come from the flow's own extraction, read one corner at a time. Sign-off
extracts again with its own rules, which was not run for these layouts.
