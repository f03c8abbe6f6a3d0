Run 018: the ring runs tried again, and the timing models without the board's driver
=====================================================================================

Two short runs on 2026-12-24 on the build of run 017 (clean clone of commit
1baf805, release 1.1). Neither changed a committed file of the design or the
flow; no whole sign-off was run.

Ring runs under the sign-off command
------------------------------------

The command's guide to closing was read again at its version 1.6d, which asks
that every open tool row be tried again. From 20:11 to 20:13 UTC the two
items of ``signoff/pending`` ran once more, on run 017's build, with
``signoff run signoff/llucmajor_trg.toml --only gatesim`` on an output folder
of their own:

.. code-block:: text

   signoff 1.6d: llucmajor_trg (block, ihp-sg13g2)
   OPEN  gatesim      18 of 20 items passed, 130 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 52 errors,
           after: 1411199.658 ns: error: ring response 00000000 does not answer request 10000000
           fail final/test=ring: (the same)

The same two items failed with the same message after the same simulated
time. The command's version and its simulator (Verilator 5.046) are those of
runs 014 to 017. Under version 1.6d the two items have now failed six times:
in runs 014, 015, 016 and 017 and in two runs of ``--only gatesim``.

A question on the simulator's public tracker, "Process for diagnosing DFG bug"
(August 2026), describes a like symptom on another design: a combinational
temporary that the generated model assigns only at initialization, so that the
signal stays at zero, and a design that works with the data-flow optimization
turned off. Whether its cause is the one met here was not examined.

Timing models without the board's driving cell
----------------------------------------------

The same guide warns that a timing model may count the clock port's driving
cell into every arc, so that a chip or block reads better from its model than
flat. The working-mode constraints, from which ``make views`` writes the
models, hold ``set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]``
for the board. To see whether the driver is counted, the slow and fast models
were written again from run 017's routed database and SPEF, each in a session
of its own with only its corner's libraries loaded (as ``make views`` does),
from a copy of ``constraints/llucmajor_trg_func.sdc`` with that one line left
out. The slow session, run from the clone's root with the flow's layout
program at one thread:

.. code-block:: tcl

   foreach lib {.../sg13g2_stdcell_slow_1p08V_125C.lib
                .../RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
                .../RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
                .../sg13g2_io_slow_1p08V_3p0V_125C.lib} { read_liberty $lib }
   read_db build/flow/results/ihp-sg13g2/llucmajor_trg/base/6_final.odb
   read_spef build/flow/views/llucmajor_trg_slow.spef
   set ::clock_tree_built 1
   read_sdc func_without_driver.sdc
   write_timing_model -library_name llucmajor_trg_slow llucmajor_trg_slow.lib

The fast session read the fast libraries (``*_fast_1p32V_m40C``, the SRAMs'
``*_fast_1p32V_m55C``) and the fast SPEF. Each new model was compared number
by number with run 017's model of its corner:

.. code-block:: text

   corner  numbers  largest difference
   slow    8,086    0.00001 (the last printed digit)
   fast    8,081    0.00001 (the last printed digit)

The driving cell does not enter the models' arcs on this chip, so
``flow/views.tcl`` was left as it is. The same comparison confirms that each
corner's model holds that corner's delays: the clock-to-output from
``core_clk`` to ``rec_data[0]`` at the table's smallest load reads 9.748 ns in
the slow model, 6.029 ns in the typical and 4.101 ns in the fast.

What was not done
-----------------

The typical model was not written again. No whole sign-off was run; the
figures of release 1.1 stay those of run 017.
