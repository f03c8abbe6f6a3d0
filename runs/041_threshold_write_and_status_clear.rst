Run 041: a threshold write over a living cluster, and a STATUS clear
=====================================================================

Short runs on 2026-12-26 on the working tree that became commit 771b317. No
design, constraint or flow file changed, so the layout and every layout figure
stay run 036's.

Cause
-----

The interface description's table of meeting requests had no row for two
pairs that meet on one register:

* A threshold written while clusters live. The track test is made on each
  record that the record unit writes, with the thresholds of that core cycle,
  so a write tests no cluster by itself. A cluster that a lowered threshold
  would pass fires only at its next run, and one that gets none expires
  without a trigger or a record.
* A STATUS clear and a new event of the same flag in one core cycle. The
  registers let the event win, so the flag stays set.

Fix
---

Both rows are in the table now. The directed run lowers TRACK_MIN_SPAN from 5
to 4 with a latch that is shifted in beforehand and held until a cluster of
span 4 (five pixels, columns 3 to 6) has been written and one empty frame has
followed. The cluster gets no further run, so any trigger or record of it is
an error. With the latch released two beats into the cluster's frame instead,
the model expects the cluster to fire, and the bench's check of its own case
fails:

.. code-block:: text

   error: bench case span threshold lowered over a living cluster gives 1..1
   triggers in the model, not 0

A STATUS clear cannot be placed in one core cycle with an event from the
pins, so the second row is not checked, and the bench's README says so.

The phase of the later cases moved with the new one, and the trigger flood
gave 95 pulses against 97 expected, the edge of the allowance of 2. The last
triggers of the flood are dropped in the core cycles without a launch, and the
phase of the two clocks moves each end of the train by up to a core cycle, so
the allowance is now 3 either way. Seven waiting pulses in place of 15 give 88
(run 039), well outside it.

.. code-block:: text

   trigger flood: TRIGGERS rose by 120, 95 pulses with 0 gaps, 97 expected,
     9 after CONTROL bit 0 was cleared
   trigger after a stopped pix_clk: 1 pulses, the first 11.87 core cycles
     after the clock ran again
   record output disabled with 1 records queued

Function checks
---------------

From 00:46:46 to 00:59:51 UTC, ``signoff run signoff/llucmajor_trg.toml -j 4
--only lock,design,bench,coverage,mutants,faults`` ran on the working tree
that became commit 771b317, beside the flow and sign-off command of run 040
(hence ``-j 4`` and the longer times):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  faults       12 of 12 items passed, 377 s

Lines and branches stay at 100%, and mutants at 93% (the same two survivors)
and 100% of the control draw.

Not checked here: the gate-level runs, the runs with the layout's delays and
the four-state ring run on the netlists.
