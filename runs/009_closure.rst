Run 009: closing the items of run 008
=====================================

Run 008 left setup at the slow corner, shift-mode removal at the fast corner,
the ring run's test mode on both netlists and the fill's DRC and LVS open. This
record covers the layouts built while those were closed, each from a clean work
folder with ``make gds`` at eight threads, and judged by the sign-off command's
slack group (``signoff run --only slack -D layout=...``) and by the own
arrival check. The whole sign-off of the result is run 010.

.. list-table:: Layouts of this run
   :header-rows: 1

   * - layout
     - files
     - what changed
   * - A
     - commit d694d1b
     - frame-store register stage; removal repair with kept delay cells
   * - B
     - commit 732571a
     - A with parasitics fitted to sign-off, new routing adjustments, removal
       delay per reset branch
   * - C
     - commit 732571a with changes
     - B with two-cut via stacks and the record leaf aimed 0.1 ns ahead; other
       global-route settings were tried at global route only

Setup: the frame-store look-up
------------------------------

The path of run 008 starts at the read register of ``fs1`` (the SRAM's read data
is registered at its pins, as the specification asks) and goes through the
label table's 256-way root look-up back into the labeler's word ring. Its data
path took 7.01 ns against 6.82 ns. The looked-up roots are now registered before
the ring takes them (``resolved_roots``), and words are read five columns ahead
into a ring of five, so the look-up has a cycle of its own and a column still
arrives in every cycle. The testbench, coverage and mutants gave the frozen
figures again (ops_per_frame 27.00, trigger_cycles 16.82, 100% lines and
branches, 28 of 30 and 15 of 20 mutants). No other SRAM read register feeds
more than a register or a short mux in the same cycle beyond the parent and
record paths, which had +0.42 ns and +0.72 ns at sign-off in run 008 and were
left alone. The change was reviewed (rows U1 to U5 of the review table).

On layout A the look-up still missed, because the flow's repair thought it had
met timing:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.22742 ns (at least 0),
        u_core.fs1.a_rdata[26]$_DFF_P_/Q to u_core.u_labeler.u_frame_store.resolved_roots[27]$_DFF_PN0_/D
        ... _066095_/Y (sg13g2_nand4_1)  1.0123 ns, slew 1.12 ns
            _082378_/Y (sg13g2_nor4_1)   1.2187 ns, slew 1.09 ns

Flow parasitics against sign-off
--------------------------------

On the layout of run 008 the flow read the hundred worst setup paths 0.44 ns
better than sign-off. Timed in the layout tool with sign-off's own SPEF, they
gave -0.190 ns as sign-off did, so the timers agree and the gap was in the
parasitics. The wires' resistance and capacitance per length agree with the kit's
extraction rules (both use them). Two things differed. Sign-off's slow corner takes
every capacitance 1.12 times (``*C_UNIT 1.12 PF``), and the platform's RC script
gave the vias 2 ohm a cut, which the tool also writes into the database, where the
flow's extraction after routing takes it from, so routed nets had a quarter of
their resistance. Per-layer values fitted over 46,077 signal nets now stand in
``flow/layer_rc.tcl``:

.. list-table:: Per-layer values, ohm/um and fF/um (vias in ohm a cut)
   :header-rows: 1

   * - layer
     - platform RC script
     - flow extraction
     - sign-off, slow
     - ``flow/layer_rc.tcl``
   * - Metal2
     - 2.535 / 0.169
     - 0.437 / 0.155
     - 0.440 / 0.171
     - 0.440 / 0.171
   * - Metal3
     - 1.543 / 0.183
     - 0.439 / 0.177
     - 0.443 / 0.197
     - 0.443 / 0.197
   * - Metal4
     - 0.631 / 0.166
     - 0.440 / 0.157
     - 0.441 / 0.179
     - 0.441 / 0.179
   * - Metal5
     - 0.684 / 0.086
     - 0.440 / 0.119
     - 0.441 / 0.131
     - 0.441 / 0.131
   * - Via1 to Via4
     - 2
     - 1.98
     - 20.1
     - 20

.. list-table:: Worst setup slack of the hundred worst paths, slow corner, layout of run 008
   :header-rows: 1

   * - reading
     - worst (ns)
     - mean gap to sign-off (ns)
   * - sign-off
     - -0.190
     -
   * - flow extraction, vias at 2 ohm (before)
     - +0.325
     - +0.44
   * - flow extraction, vias at 20 ohm
     - +0.270
     - +0.38
   * - flow extraction, vias at 20 ohm, capacitance x1.12
     - -0.209
     - -0.03
   * - global-route estimate, platform RC script (before)
     - +0.533
     - +0.76
   * - global-route estimate, ``flow/layer_rc.tcl``
     - -0.055
     - +0.20

What the estimate still reads better is wire that goes round in detailed
routing, 0.05 to 0.2 ns on average, so the setup margin of the repairs drops from
0.4 to 0.2 ns. The repair after routing extracts at nominal capacitance and reads
0.35 to 0.44 ns better than the slow corner, so it now aims 0.45 ns past zero
(0.35 before). Per-corner layer values switched the tool's global-route estimate to
gcell centres and doubled the load of short nets, so the fast corner keeps the
slow values, 1.27 times sign-off's capacitance.

Congestion
----------

Global routing of run 008 left 3,163 tracks over the adjusted capacity. The
detailed router had routed all of it clean, so its use of the tracks was counted
per gcell: in the busiest 0.1% of the row gcells it used 68% of the Metal2 tracks
and 81% of Metal3, at most 92% and 91%, and filled Metal4 past its track count.
The adjustments were set to what it lost (0.2, 0.2, 0 and 0.15 on Metal2 to
Metal5, from 0.65, 0.5, 0.15 and 0.15). What was left lay in the columns of the
TopMetal1 stripes east of the parent-table SRAMs, where the via stacks from the
Metal1 rails took the stripe's whole width on every routing layer every 3.78 um.
The stacks are now two cuts wide.

.. list-table:: Overflow over the adjusted capacity at the end of global routing, tracks
   :header-rows: 1

   * - layout
     - adjustments
     - stacks
     - overflow
   * - run 008
     - 0.65 / 0.5 / 0.15 / 0.15
     - stripe width
     - 3,163
   * - B
     - 0.2 / 0.2 / 0 / 0.15
     - stripe width
     - 64 to 70
   * - C
     - 0.2 / 0.2 / 0 / 0.15
     - two cuts
     - 5
   * - C
     - 0.2 / 0.2 / 0 / 0.15, 100 congestion iterations
     - two cuts
     - 8
   * - C
     - 0.1 / 0.1 / 0 / 0.1, 100 congestion iterations
     - two cuts
     - 4

Zero was not reached: single tracks stay over on four or five edges at the east
edge of the parent-table SRAMs' halo (x = 1634 to 1642 um, y = 1685 to 1830 um),
and the detailed router routed layouts B and C without a violation. Cell padding
and a placement density of 0.55 did not remove them either (tried on the layout of
run 008).

Removal in the shift mode
-------------------------

In the shift mode the reset synchronizers pass rst_n straight to every reset pin,
so rst_n must arrive after the core clock at each of them. In the working mode
the same wires carry rst_n's release to the synchronizers within one core period.
Measured from the pad on the estimate of layout A:

.. list-table:: Delay from the rst_n pad to each synchronizer, ns
   :header-rows: 1

   * - 
     - ring
     - core
     - pixel
   * - removal needs at least, slow / fast
     - 2.04 / 1.04
     - 1.93 / 0.95
     - 1.92 / 0.91
   * - path before repair, slow / fast
     - 0.38 / 0.17
     - 0.55 / 0.24
     - 0.97 / 0.42
   * - release bound allows at most, slow
     - 6.75
     - 6.75
     - 6.75

The window is about 4 ns wide. The generic hold repair had put the ring's delay
on the trunk that all branches share, about 6 ns at the slow corner, and once the
delay cells were kept (layout A) the release bound failed by 1.17 ns at the pixel
synchronizer. The shift-mode repair now holds the rst_n nets, gives each of the
six branches (two synchronizer stages of each domain and each bypass input) its
own delay cells until removal reaches the hold margin plus 0.15 ns, and stops if
any path from rst_n then misses the working-mode bound. On layout B sign-off
read no removal or release miss.

Ring run on the netlists
------------------------

The ring run failed on both netlists of run 008 in its test-mode phase, from
every start (``ring response 00000000 does not answer request 10000000``), and
passes on the RTL. A probe on the synthesized netlist shows both reset bypass
muxes (``_071765_`` and ``_071146_``) at 0 after rst_n rises at 1409070.745 ns in
test mode, although their inputs select rst_n. The simulator of the sign-off
command had put the term ``rst_n & test_mode``, which both muxes share in the
flattened netlist, into a temporary that only its time-zero settle function
assigns:

.. code-block:: text

   vlSelfRef.dut__DOT____VdfgRegularize_hb640d0c6_0_5245
       = ((IData)(vlSelfRef.__PVT__rst_n) & (IData)(vlSelfRef.__PVT__test_mode));

The command's own build and run lines, rerun unchanged, failed from all four
starts on both netlists; with ``-fno-dfg`` added they passed from all four. The
team's four-state simulator passed the same flattened files. The netlist and the
test are right, so the two items stand in ``signoff/pending`` as a fault of the
command's simulator, and the own check ``make ring-netlist`` runs the ring run on
both netlists from all ones and two random starts. It was seen to fail on a
netlist with one bypass mux input tied low. An RTL change that avoided the shared
term was tried and taken back.

Clock skew
----------

The record-port leaf, which aimed 0.15 ns after the flip-flops' mean on the
estimate, came out 0.5 ns after it on layout B, so the skew over flip-flops and
sampled SRAM pins was 0.631 ns at the slow corner (``make clock-arrival``).
Aimed 0.1 ns ahead of the mean on layout C it came out 0.47 ns after it, and the
skew was 0.550 ns. It now aims 0.3 ns ahead.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - A
     - B
     - C
   * - setup, func slow (ns)
     - -0.190
     - -0.227
     - +0.233
     - +0.527
   * - worst hold, every mode and corner (ns)
     - -0.015 (removal)
     - -0.188 (shift, pixel input)
     - +0.084
     - +0.033
   * - skew, slow / fast (ns)
     - 0.505 / 0.182
     - not measured
     - 0.631 / 0.256
     - 0.550 / 0.207
   * - overflow at global route (tracks)
     - 3,163
     - 5,498 (adjustments of run 008)
     - 64 to 70
     - 5

The run 008 skew figures are those of the corrected arrival script, which
counts only the flip-flops that ``core_clk`` reaches. Only the slack group of the
sign-off command and the arrival check were run on layouts A to C. The DRC and LVS
of the fill are in run 010.
