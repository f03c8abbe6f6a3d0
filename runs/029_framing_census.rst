Run 029: ring runs tried again, hand-off views against the kit notes, and a census in the framing run
======================================================================================================

Short runs on 2026-12-25 on the build of run 028 (commit 4f2b7d0's clean
``make signoff``, final DEF MD5 df4392c5462f9bd633a11df6f49c2db0). No design,
constraint or flow file changed, so the layout and every layout figure stay
run 028's. The bench gained a label census in the framing run and the sign-off
configuration a fourth planted fault. No whole sign-off was run in this record.

Ring runs under the sign-off command
------------------------------------

From 13:44:14 to 13:47:24 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only gatesim`` ran on an output folder of its own, from a clone at commit
3d77655 with run 028's build:

.. code-block:: text

   signoff 1.6d: llucmajor_trg (block, ihp-sg13g2)
   OPEN  gatesim      18 of 20 items passed, 188 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)

The command's version (1.6d) and its simulator (Verilator 5.046) are unchanged,
and so is the failure. The two items stay in ``signoff/pending`` as a fault of
the tool.

Hand-off views against the kit notes
------------------------------------

The sign-off command's notes on closing now say that a timing model written
with several corners loaded takes the slow corner's clock-to-output at the fast
corner too, and that the model counts the clock port's driving cell into every
arc. ``make views`` already writes each corner in a session of its own. The
Liberty views of run 028 give these clock-to-output times from ``core_clk`` to
``rec_data[0]`` at the smallest load of the table:

.. code-block:: text

   corner   cell_rise (ns)
   slow     9.748
   typ      6.029
   fast     4.101

The fast view was written again from run 028's database with
``set_driving_cell`` taken out of the working mode's constraints (the flow's
``run`` target with ``flow/views.tcl``, 6 s). The new Liberty file is identical
to run 028's, byte for byte, so the driving cell does not reach the model here.
The own check ``views-check`` of run 028 had already matched the models to the
flat layout within 12 ps at every corner, hold included.

Label census in the framing run
-------------------------------

The framing run cuts frames short, drops columns past column 19 and resets the
pixel link three times, and then recovers from a FIFO overflow by a core soft
reset, which refills the label table. A label lost before that reset therefore
showed nowhere. The run now holds a label census after the link resets and
before the soft reset (commit 829f19f). A copy of the RTL whose labeler takes a
fresh label and drops it in the cycle that a pixel link reset starts passed
every other run and failed the framing run:

.. code-block:: text

   309761.000 ns: error: framing: label census found 4 runs without a label, expected 1
   383461.000 ns: error: framing census: LABELS_EXHAUSTED is 4, expected 1..1
   383461.000 ns: error: framing census: ENTRIES is 276, expected 279..279

.. code-block:: text

   run                      before (commit 3d77655)   after (commit 829f19f)
   framing, RTL             BENCH PASS                BENCH PASS
   framing, fault copy      BENCH PASS                BENCH FAIL: 3 errors
   other nine, fault copy   BENCH PASS                BENCH PASS

The fault is now the fourth patch in ``tests/cases/faults``
(``link_reset_loses_label``, commit 9a0652d). From 13:53:50 to 13:55:20 UTC on
the working tree of that commit:

.. code-block:: text

   signoff run signoff/llucmajor_trg.toml -j 12 --only faults
   PASS  faults       4 of 4 items passed, 90 s

The census adds about 40 frames to the framing run. A label that the table
frees while it is in use still shows only where a census runs, which is now in
six of the bench's eight runs. The workload run has none, so that its activity
for power stays the workload's, and the ring run has none.
