Run 035: RUNS held to the runs that the labeler passes on
=========================================================

Short runs on 2026-12-25 on the working tree of commits 9ca1fc0 and 4dda1fb.
No design, constraint or flow file changed, so the layout and every layout
figure stay run 034's. Run 036 is the clean ``make signoff`` of 4dda1fb.

Cause
-----

The register table gives RUNS as "runs kept by the labeler". A run dropped for
op-queue credit or for want of a fresh label has passed the labeler's first
step, which keeps the first four runs of a column, so the phrase can be read
either way, and the bench took either: at the first counter check where a drop
counter was not zero, it noted which rule the chip followed and held it to
that rule from then on. A chip whose RUNS counted every run taken in would
pass. To show it, a scratch copy of the RTL was made to add both drop counts
to the RUNS event in the labeler, and the bench of commit bd3ae56 passed all
ten runs on it.

Fix
---

The interface description (register ring) now says that a column's runs past
the fourth are dropped without a count and that each of the others is counted
once, in RUNS when the labeler passes it on, or else in RUNS_DROPPED or
LABELS_EXHAUSTED. This is the rule that the chip had followed in every run of
the bench ("RUNS leaves out the runs dropped for credit or labels"). The bench
now expects, at every counter check, RUNS to equal the runs that the model
takes in less the two drop counters read in the same check.

.. code-block:: text

   bench               fault: RUNS counts the dropped runs     unchanged RTL
   commit bd3ae56      10 of 10 runs pass                      10 of 10 pass
   commit 9ca1fc0       9 of 10 runs fail                      10 of 10 pass

   directed end: RUNS is 3255, expected 3254..3254
   overload: RUNS is 1769, expected 667..667
   saturated window: RUNS is 12122, expected 7333..7333

Only the ring run, in which no run is dropped, passes the fault. It is planted
in the sign-off configuration as ``runs_counts_dropped_runs``, caught by the
directed run.

A probe print added to a scratch copy of the model counted the columns with
more than four runs: six in the shower run with seed 1 and three in the one
with seed 2, none in the other runs. The rule that runs past the fourth are
not counted is therefore exercised by the shower runs alone.

Function checks
---------------

From 21:39:31 to 21:45:21 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only lock,design,bench,coverage,mutants,faults`` ran on the working tree of
commit 4dda1fb:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  faults       9 of 9 items passed, 87 s

Lines and branches stay at 100%, and mutants at 93% (the same two survivors)
and 100% of the control draw.

Not checked here: the gate-level runs, the runs with the layout's delays and
the four-state ring run on the netlists run the changed bench first in run
036.
