Runs 037 and 038: the ring runs again, and columns with more than four runs
===========================================================================

Short runs on 2026-12-26. No design, constraint or flow file changed, so the
layout and every layout figure stay run 036's.

Run 037: the ring runs
----------------------

From 00:01:19 to 00:03:42 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only gatesim`` ran on run 036's build (commit 3d13fbd, version 1.6d of the
command):

.. code-block:: text

   OPEN  gatesim      18 of 20 items passed, 142 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 57 errors,
           after: 1522304.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)

The same failure as in every run since run 009. The two rows stay in
``signoff/pending`` as a fault of the command's simulator.

Run 038: cause
--------------

The labeler keeps the first four runs of a column, and the runs after them
must reach no count, no record and no link. The bench's random windows had at
most four runs a column, and run 035 counted the columns with more than four:
nine in all, in the two shower runs. To see what that was worth, a scratch copy
of the RTL was made in which the run finder's fourth run also takes the rows of
every run after it, so that they are stored in the frame store and counted in
the fourth run's record. The bench of commit 3d13fbd caught it in one run only,
with one error:

.. code-block:: text

   test=shower,seed=2   BENCH FAIL: 1 errors
   125285.702 ns: error: unexpected record: count 6 frames 51..53 ...
   all other runs       BENCH PASS

Run 038: fix
------------

The directed run now sends columns with more than four runs, with both
thresholds at 1 so that every cluster's record is checked whole. A fixed case
puts eleven lone pixels in one column and pixels beside and below the seven
that are dropped, in the same frame and the next, each of which must start a
cluster of its own. Forty random windows over two frames follow, with five to
eleven runs in the middle column and up to two in each column beside it. The
run prints the count:

.. code-block:: text

   81 columns with more than four runs, 305 runs past the fourth
   433 records matched exactly, 37 as pieces (286 and 34 before the change)

On the same scratch RTL the directed run now fails with 124 errors. The fault
is planted in the sign-off configuration as ``fourth_run_takes_later_runs``.

Run 038: function checks
------------------------

From 00:12:49 to 00:18:57 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only lock,design,bench,coverage,mutants,faults`` ran on the working tree
that became commits ecfab3b and 389b682:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 272 s
   PASS  faults       10 of 10 items passed, 96 s

Lines and branches stay at 100%, and mutants at 93% (the same two survivors)
and 100% of the control draw.

Not checked here: the gate-level runs, the runs with the layout's delays and
the four-state ring run on the netlists, which run the changed bench first in
run 040.
