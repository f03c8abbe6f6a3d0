Run 019: the kit's extra DRC rules on release 1.1's layout
===========================================================

The sign-off command leaves the kit's extra DRC rules out at a release of over
10,000 cells, and plain runs had them turned off by ``extra_rules = false`` in
``signoff/llucmajor_trg.toml`` for time, so no layout had been through them.
Commit d124896 turns them on for every run but a release. On 2026-12-24, from
20:31 to 21:26 UTC, ``signoff run signoff/llucmajor_trg.toml --only drc`` ran
at that commit on the build of run 017 (release 1.1, commit 1baf805; the
commits between change no input of the flow, so the GDS is release 1.1's),
with an output folder of its own:

.. code-block:: text

   signoff 1.6d: llucmajor_trg (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 3492 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist,
           RM_IHPSG13_2P_256x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler*,
           sg13g2_IOPad* (the kit's)
           note: not counted: 869 markers inside black boxes, where a bond pad meets its
           I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The note that the extra rules were not run, which runs 012 to 017 printed, is
gone. The command ran the main rules (front end, back end, wells), the density
rules and the extra rules in six parts side by side; each part's log ends with
no error:

.. code-block:: text

   part      rules in log   time       result
   extra0    194            3,162 s    Number of DRC errors for maximum rule set: 0
   extra1    1              425 s      (the same)
   extra2    1              791 s      (the same)
   extra3    1              794 s      (the same)
   extra4    2              1,131 s    (the same)
   extra5    93             610 s      (the same)
   front, back, wells, density         no marker but the 869 Pad.fR markers above

The 869 Pad.fR markers are the same as in run 017's DRC, where they were also
noted and not counted.

What this changes
-----------------

Release 1.1's layout is clean under the kit's extra DRC rules as well. A
release run still leaves them out, so run 017's verdict stands. A plain
``make signoff`` now runs them, and its DRC takes about an hour, against 22
minutes in run 017 without them; no whole plain run with them has been made.
