Run 021: gate-level runs with the final layout's delays
=======================================================

Until this run no gate-level simulation with cell and wire delays had been made:
the sign-off command's gate-level runs and the own checks ``scan-shift`` and
``ring-netlist`` run without delays. Commits f450c1d to f6ad0a6 add the own
check ``make timing-sim`` (and its test ``make timing-sim-test``). On
2026-12-24, from 23:42:10 to 23:45:54 UTC, both ran from a clean clone of
commit f6ad0a6 on run 020's sign-off output (release 1.1's layout: final DEF,
final netlist and the command's SPEF at the slow and fast corners), with
``OWN_SIGNOFF_OUT`` pointing there.

The testbench changes of commit f450c1d (three plusargs, and a clock generator
that reads its period every cycle) leave every run without the plusargs as it
was. After the check, ``make function`` ran on the same clone from 23:45:54 to
23:51:35 (the sign-off command's lock, design, bench, coverage and mutant
groups on an output folder of their own):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 49 s     lines 1129 of 1129, branches 347 of 347
   PASS  mutants      2 of 2 items passed, 333 s    28 of 30 caught (93 %), control 15 of 20 (75 %)
   figures: bench_ops_per_frame=27 bench_trigger_cycles=16.82

These are the figures of run 017.

What the check does
-------------------

* It writes the SDF of the final layout at the slow corner and at the fast
  corner, one corner a session, from the functional constraints with
  propagated clocks. The SDF carries the board's driving cell on every input
  (about 2 ns at the slow corner), as the sign-off timing does.
* It prepares the timing checks: the setup and hold checks of the scan-data
  pins are dropped (36,384 checks), because in the working mode ``scan_en`` is 0
  and the pin is not sampled, while the lockup latches move it at another
  clock's phase; negative limits are raised to zero (49,709 checks), which only
  widens what a check forbids.
* It runs the workload and the ring run of the bench on the final netlist with
  the kit's cell, pad and SRAM models, every register from 0, notifiers acting:
  at the slow corner with the SDF's longest delays and at the fast corner with
  its shortest. The bench checks the record port within its window at the pins
  (changes up to 8.814 ns after a rising edge of ``rec_clk``: two core periods
  less the board's 6.0 ns), judges the record port in a core reset from 30 ns
  after ``rst_n`` falls, and runs the ring run's test-mode phase at the tester's
  40 ns clock (integration notes, scan test).
* A run passes on BENCH PASS, every cell, path and check annotated (43 wires
  left unresolved, each into a bond pad, which has no timing; the eight SRAMs
  keep their two tied-off BIST clock paths at the model's default), and no
  timing-check violation after the first release of ``rst_n`` (301 ns) but on a
  synchronizer's first stage or a reset synchronizer's release.

Results
-------

.. code-block:: text

   TSIM TEST PASS: the judgement fails the run with a 5 ns clock on its timing checks
     (1,616 violations outside the synchronizers, first $recovery at 314.671 ns on
     u_core.u_labeler.s2_equivalence[14]; the record port changed 5.070 ns after rec_clk
     against a 4.0 ns window; no BENCH line, the run being ended at 30 us)
   == workload, slow corner, longest delays
   FIGURE ops_per_frame 27.00
   FIGURE trigger_cycles 17.78
   TSIM checks before the first release of rst_n: 694
   TSIM checks reset synchronizer release: 2 (u_core.u_resets.u_pix_sync.stages[0] and [1], 304.641 ns)
   TSIM checks synchronizer first stage: 1600
   TSIM PASS: BENCH PASS, 2296 timing-check violations, none outside the synchronizers after 301 ns
   == workload, fast corner, shortest delays
   FIGURE ops_per_frame 27.00
   FIGURE trigger_cycles 17.22
   TSIM PASS: BENCH PASS, 1213 timing-check violations, none outside the synchronizers after 301 ns
   == ring, slow corner, longest delays
   TSIM PASS: BENCH PASS, 941 timing-check violations, none outside the synchronizers after 301 ns
   == ring, fast corner, shortest delays
   TSIM PASS: BENCH PASS, 747 timing-check violations, none outside the synchronizers after 301 ns

   annotation, each run: cells 87074/87074 matched; IOPATH 383704 (383704 applied);
   INTERCONNECT/PORT 234095 (234040 applied, 43 unresolved); TIMINGCHECK 127126 (127126 applied)

The workload matched all 64 records exactly with 64 trigger pulses at both
corners. Its trigger latency, measured at the pins from the ``pix_clk`` edge,
is 17.78 core cycles at the slow corner and 17.22 at the fast one, against
16.82 without delays and the limit of 22. The violations before 301 ns all lie
in the first 13.4 ns (slow) and 4.8 ns (fast), while the clocks run and the
reset has not yet reached every register. The synchronizer violations are on
``u_core.u_pixel.u_fifo.u_read_pointer_sync.sample``,
``u_write_pointer_sync.sample`` and ``u_core.u_ring.u_request_sync.sample``.

The ring run passed at both corners, its test-mode phase included. The sign-off
command's simulator fails that phase on the same netlist without delays (run
020); this run is a second simulator that passes it on the final netlist, now
with the layout's delays.

Trials before the check was written
-----------------------------------

These ran on the flow's own final netlist and SPEF of run 020 and on the
sign-off output, in a scratch folder, and are recorded for what they showed:

* With the bench's old record-port rule (outputs change on the ``rec_clk`` edge
  itself) every record byte failed, since the pins change 3 to 6 ns after
  ``rec_clk``; with the reset judged 0.5 ns after ``rst_n`` fell, the first
  cycles failed, since the record pins reached their reset state 21.2 ns after
  ``rst_n`` fell (slow corner, from a random start). Hence the two plusargs.
* The kit's flip-flop models check the scan-data pin whatever ``SCE`` is:
  ``u_core.u_merge.u_table.root[38][4]``, whose scan input comes through a
  lockup latch from the pixel tree, showed setup misses every 200 ns in the
  working mode. Hence the dropped checks.
* With the project's SRAM models timed at their pins, the simulator's handling
  of negative limits reported setup misses at ``fs0`` and ``fs1`` that the
  waveform at the pins did not show. With the limits raised to zero, hold
  misses at ``fs0``, ``fs1`` and ``rc3`` remained, all in one cycle at
  527.889 us where a core soft reset cleared the address registers while both
  ports had MEN at 0. The kit's Liberty makes those checks only at an edge
  where the port reads or writes, the SDF carries no condition, and the
  simulator took none on a module timed at its pins (8,448 checks with an
  added condition were left unapplied). Hence the kit's SRAM models, whose
  timing checks carry the Liberty's conditions.
* The ring run with its test-mode phase at the working period of 7.407 ns
  failed at the slow corner (BENCH FAIL, 52 errors, ring responses wrong from
  the test-mode phase on, recovery misses at the reset release in test mode).
  In test mode the ring runs on ``core_clk``; ``ring_dout`` needs up to 16 ns
  after its clock edge at the slow corner, and the bench changes the ring
  inputs 1.5 ns after an edge, before the clock reaches the ring's registers.
  That is likely the cause; it was not traced in the waveform. The integration
  notes give the tester's clock as 40 ns with inputs valid within 10 ns after
  an edge, and at that clock the phase passes (above).

Not covered
-----------

The check runs two of the bench's ten runs; the others (resets, framing,
overload and so on) have not been run with delays. Only the working mode's SDF
is used; the scan shift has not been simulated with delays (the shift mode's
timing is covered by the sign-off timing). The runs start every register at 0,
not from random values.
