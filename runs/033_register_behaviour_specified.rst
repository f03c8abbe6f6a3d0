Run 033: ring runs tried again, and five register behaviours specified and checked
==================================================================================

Short runs on 2026-12-25. The ring runs were tried on the build of run 032
(commit 861468c's clean ``make signoff``), from a clone at commit 6d4b3e3. The
bench and the interface description then changed (commits 36503c7 and
bd3ae56), and the function checks ran on the working tree of bd3ae56. No
design, constraint or flow file changed, so the layout and every layout figure
stay run 032's. Run 034 is the clean ``make signoff`` of bd3ae56.

Ring runs under the sign-off command
------------------------------------

From 19:06:57 to 19:09:12 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only gatesim`` ran on an output folder of its own:

.. code-block:: text

   signoff 1.6d: llucmajor_trg (block, ihp-sg13g2)
   OPEN  gatesim      18 of 20 items passed, 134 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)

The command's version (1.6d) and its simulator (Verilator 5.046) are unchanged,
and so is the failure. The two items stay in ``signoff/pending`` as a fault of
the tool.

Register behaviour left open
----------------------------

The bench's list of readings named points that the interface description left
open, and for each it accepted either behaviour, so a chip doing the other
thing would have passed. A board or test engineer needs each one settled. We
took the behaviour that a register map of this kind is normally expected to
have, wrote it into the interface description (register ring), and made the
bench check it:

===========================================  ==========================================  =================
point                                        now specified                               checked in
===========================================  ==========================================  =================
bits that a register does not define         read as zero, writes ignored                ring run
request bits 23:16                           ignored; zero in the response               ring run
CONTROL bits 8 and 9 written in test mode    read back as written, no effect             ring run
TRIGGERS with the trigger pin disabled       counts only pulses sent, so stands still    every run
STATUS bit 3 after a pixel link reset        stays set until a write of one clears it    framing run
===========================================  ==========================================  =================

The ring run now writes CONTROL, both thresholds and STATUS with every
undefined bit set and with bits 23:16 set, and reads ID and TRACK_MIN_PIXELS
with them set. In its test-mode phase the answer to the CONTROL write with
bits 8 and 9 set, and a read after it, must carry both bits. TRIGGERS is
compared with the pulses counted on ``rec_trigger`` at every counter check,
where before the comparison stopped at the first write that disabled the pin;
the model no longer lets a track found while the pin is disabled raise its
upper bound. The framing run reads STATUS after the pixel link reset that ends
its FIFO overflow and needs bit 3 still set, before the write of one that must
clear it. The readings list in the bench's notes also stated that
FREE_LOW_WATER reads 248 after reset, where the interface description and the
bench have 247; it now says 247.

All ten runs passed on the RTL under ``tb/run_bench.sh`` before the commit. Four faults, each
in a scratch copy of the RTL, failed the run written for them, and were then
planted in the sign-off configuration:

.. code-block:: text

   control_bits_in_test_mode        caught by bench:run/test=ring: BENCH FAIL: 2 errors,
     after: 1525934.088 ns: error: test mode: CONTROL write of 0303 answers 0003
   request_bit_taken_as_write       caught by bench:run/test=ring: BENCH FAIL: 12 errors,
     after: 461861.000 ns: error: ring response ff007a01 does not answer request 7fffffff
   triggers_counted_while_disabled  caught by bench:run/test=directed: BENCH FAIL: 9 errors,
     after: 432861.000 ns: error: thresholds and enables: TRIGGERS against pulses on
     rec_trigger is 68, expected 67..67
   link_reset_clears_overflow_flag  caught by bench:run/test=framing: BENCH FAIL: 1 errors,
     after: 213261.000 ns: error: STATUS reads 0010 after a pixel link reset, expected bit 3
     still set

The TRIGGERS fault passes the ring run, which disables the pin only while no
track is sent, and is caught by the directed and overload runs.

Function checks
---------------

From 19:17:29 to 19:23:17 UTC, ``signoff run signoff/llucmajor_trg.toml -j 12
--only lock,design,bench,coverage,mutants,faults`` ran on the working tree of
commit bd3ae56:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 253 s
           note: survivor 17 (all): rtl/trg_scan_mux.sv:10: u_scan_mux_0.scan_data stuck at 0 ...
           note: survivor 30 (all): rtl/trg_label_table.sv:361: u_core.u_merge.u_table.flag_carry ...
   PASS  faults       8 of 8 items passed, 94 s

=====================================  ===============  ===============
figure                                 run 032          run 033
=====================================  ===============  ===============
lines and branches covered             100% and 100%    100% and 100%
mutants caught, all and control        93% and 100%     93% and 100%
planted faults caught                  4 of 4           8 of 8
RTL simulation time (bench group)      37.2 s           29.7 s
=====================================  ===============  ===============

The same two mutants survive, for the reasons given in the bench's notes.

Not checked here: the gate-level runs, the runs with the layout's delays and
the four-state ring run on the netlists, all of which run the changed bench,
were not run in this record. They run first in run 034.
