Run 039: waiting trigger pulses, queued records and a stopped pixel clock
=========================================================================

Short runs on 2026-12-26 on the working tree of commit 389b682 and the
changes committed after it. No design, constraint or flow file changed, so the
layout and every layout figure stay run 036's. Run 040 is the clean ``make
signoff``.

Cause
-----

A new directed case was to send more triggers than ``rec_trigger`` can show,
and reading the output unit for it gave three points that the interface
description had not stated (design review findings B2 to B4):

* Triggers can be found once a core cycle, and the pin sends one pulse every
  two. The output unit keeps at most 15 waiting pulses, and a trigger found
  while 15 wait is counted in TRIGGERS and never sent. The interface
  description said that TRIGGERS counts the pulses that the pin sends.
* CONTROL bit 1 gates only the entry into the output queue, and bit 0 only the
  finding of triggers. Records already queued and pulses already waiting are
  still sent. Nothing stated either.
* The first trial of the case sent six frames and then stopped ``pix_clk``.
  TRIGGERS then read 119 of 120, and the last trigger came 11.4 us later, when
  the clock ran again. A probe in a scratch copy of the bench showed the
  record unit's trigger at that time. Each ``pix_clk`` edge writes the beat
  sampled at the edge before into the FIFO, so the last beat before a stop
  waits at the pads. The latency table counted one pixel cycle for it.

Fix
---

The interface description, the specification's output queue and latency
sections, and the integration notes now state all three, and the design
review lists them. The directed run has three new cases (see the bench's
README): a flood of 120 triggers over six frames, in which CONTROL bit 0 is
cleared while pulses wait; a track completed by the last beat before a 2 us
stop of ``pix_clk``; and CONTROL bit 1 cleared with records queued. The bench
now allows a record to start while record output is disabled only if it was
certainly queued at the latch, where it allowed none before.

.. code-block:: text

   trigger flood: TRIGGERS rose by 120, 96 pulses with 0 gaps, 97 expected,
     10 after CONTROL bit 0 was cleared
   trigger after a stopped pix_clk: 1 pulses, the first 12.52 core cycles
     after the clock ran again
   record output disabled with 1 records queued

Each new check was seen to fail on a scratch copy of the RTL or the bench:

.. code-block:: text

   scratch change                                    directed run   first error
   at most 7 waiting pulses                          FAIL, 2        2 pulses after CONTROL bit 0 was cleared ...
                                                                    88 pulses, expected 97 within 2 ...
   TRIGGERS counts the pulses sent                   FAIL, 5        TRIGGERS rose by 96 for 120 tracks
   waiting pulses dropped when bit 0 is cleared      FAIL, 2        2 pulses after CONTROL bit 0 was cleared ...
   queued records held while bit 1 is clear          FAIL, 3        6 of 7 queued records sent ...
   records queued while bit 1 is clear               FAIL, 66       record started while record output is disabled
   beat written into the FIFO at its sampling edge   FAIL, 1        1 trigger pulses while the last beat ... waits at the pads
   latch 50 core cycles after the expiry (bench)     FAIL, 15       bench: a record is due less than a sweep pass ...
   unchanged RTL and bench                           PASS (all ten runs)

The first and the fourth are planted in the sign-off configuration as
``seven_waiting_pulses`` and ``output_disable_holds_queue``.

Function checks
---------------

From 00:34:33 to 00:40:56 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only lock,design,bench,coverage,mutants,faults`` ran on the working tree
that became commits dcad4e1 and f9c5959:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  mutants      2 of 2 items passed, 286 s
   PASS  faults       12 of 12 items passed, 97 s

Lines and branches stay at 100% (1,129 and 347), and mutants at 93% (the same
two survivors) and 100% of the control draw. The directed run takes 2.9 s
alone, against 2.1 s before runs 038 and 039.

Not checked here: the gate-level runs, the runs with the layout's delays and
the four-state ring run on the netlists, which run the changed bench first in
run 040.
