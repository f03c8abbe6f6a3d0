Run 044: a whole sign-off stopped on a scan-chain crossing
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` started on 2026-12-26 at 14:26:43 UTC
from a clean clone of commit cac13e8 with an empty build folder. The flow, at
eight threads, rebuilt trial E3 of run 043 (final DEF MD5
541d4ae59e8df6e37a0454eee9aa7f0b, as in that trial). The run was stopped at
14:41 UTC, after 18 groups of the sign-off command had ended, because one of
them had failed in a way that needs a new layout:

.. code-block:: text

   FAIL  crossings    11 of 13 items passed, 167 s
     fail reset/rst_n: rst_n to u_core.u_resets.u_pix_sync.stages[0]: stage 1
       of 2 (u_core.u_resets.u_pix_sync.stages[0]) must feed one flip-flop of
       its own clock and nothing else, and feeds scan_lockup_1,
       u_core.u_resets.u_pix_sync.stages[1]
     fail reset/u_core.u_ring.u_registers.core_reset_bit: (the same stage)
   PASS  slack        42 of 42 items passed, 167 s
   PASS  electrical   19 of 19 items passed, 160 s

The scan stitching had taken the pixel reset synchronizer's first stage as
the head of chain 1, with a lockup latch behind it. Commit f23de60 keeps every
synchronizer's first stage, reset or data, off the heads, off the last place
of each tree and off the chain ends. The other groups that had ended (lock,
design, size, placement, bench, structure, grid, antenna, macros, parasitics,
corners, coverage, equiv, exceptions, clocks, constrained, sdc) passed; the
rest did not run, and no own check ran.
