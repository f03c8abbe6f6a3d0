Llucmajor-TRG integration notes
===============================

Llucmajor-TRG is the track trigger of the camera. It sits on the camera board
in the 80-lead QFP of the previous trigger chip, takes the pixel port from the
front-end boards, sends triggers and cluster records on the record port, and is
set up through the register ring. This note collects what the board, package
and test engineers need: pads and leads, supplies, clocks, port timing, resets,
scan test, power and the hand-off views. The pins and registers themselves are
specified in the interface description (title "Llucmajor-TRG interface",
section "Pins"), and the function in the specification.

Figures name the run that made them. Those of the layout come from run 048,
the whole sign-off of commit 5358971; a figure of an earlier layout says so. A figure that the
repository and the reports do not give is marked as not given, and a derived
figure shows how it was derived.

Pads and leads
--------------

The die is 2.59 mm square with 67 pads: 43 signal pads, 8 core supply pairs
(VDD, VSS) and 4 I/O supply pairs (IOVDD, IOVSS). The pad order along each side
is fixed by the floorplan (``IO_*_PINS`` in ``flow/config.mk``). The pixel
port fills the west side and wraps onto the north and south sides, the record
port is on the east side, the ring and test pins are on the north side, and
``core_clk`` and ``rst_n`` sit at the west end of the south side.

The bond from pads to leads is not given in the repository, because the
previous chip's pinout is not in it. The table below assumes the usual QFP
numbering: lead 1 at the top of the west side, leads counted
counter-clockwise, 20 leads a side (west 1 to 20 from north to south, south 21
to 40 from west to east, east 41 to 60 from south to north, north 61 to 80
from east to west). Each side's pads are bonded in order to the middle leads
of that side, which leaves 13 leads unconnected, all next to the corners: 1,
19, 20, 21, 22, 39, 40, 41, 59, 60, 61, 79 and 80. The package drawing of the
camera board must confirm this assignment before the bond diagram is made.

====  =====  ===  ===================  ================  ========================
lead  side   pad  pad cell             signal            use
====  =====  ===  ===================  ================  ========================
2     west   1    ``pad_pix_data_16``  ``pix_data[16]``  input
3     west   2    ``pad_pix_data_15``  ``pix_data[15]``  input
4     west   3    ``pad_vdd_w0``       VDD               core supply
5     west   4    ``pad_vss_w0``       VSS               core supply
6     west   5    ``pad_pix_data_14``  ``pix_data[14]``  input
7     west   6    ``pad_pix_data_13``  ``pix_data[13]``  input
8     west   7    ``pad_pix_data_12``  ``pix_data[12]``  input
9     west   8    ``pad_iovdd_w``      IOVDD             I/O supply
10    west   9    ``pad_pix_clk``      ``pix_clk``       input
11    west   10   ``pad_iovss_w``      IOVSS             I/O supply
12    west   11   ``pad_pix_data_11``  ``pix_data[11]``  input
13    west   12   ``pad_pix_data_10``  ``pix_data[10]``  input
14    west   13   ``pad_pix_data_9``   ``pix_data[9]``   input
15    west   14   ``pad_vdd_w1``       VDD               core supply
16    west   15   ``pad_vss_w1``       VSS               core supply
17    west   16   ``pad_pix_data_8``   ``pix_data[8]``   input
18    west   17   ``pad_pix_frame``    ``pix_frame``     input
23    south  1    ``pad_core_clk``     ``core_clk``      input
24    south  2    ``pad_rst_n``        ``rst_n``         input
25    south  3    ``pad_vdd_s0``       VDD               core supply
26    south  4    ``pad_vss_s0``       VSS               core supply
27    south  5    ``pad_pix_data_7``   ``pix_data[7]``   input, scan in 7
28    south  6    ``pad_pix_data_6``   ``pix_data[6]``   input, scan in 6
29    south  7    ``pad_pix_data_5``   ``pix_data[5]``   input, scan in 5
30    south  8    ``pad_iovdd_s``      IOVDD             I/O supply
31    south  9    ``pad_iovss_s``      IOVSS             I/O supply
32    south  10   ``pad_pix_data_4``   ``pix_data[4]``   input, scan in 4
33    south  11   ``pad_pix_data_3``   ``pix_data[3]``   input, scan in 3
34    south  12   ``pad_vdd_s1``       VDD               core supply
35    south  13   ``pad_vss_s1``       VSS               core supply
36    south  14   ``pad_pix_data_2``   ``pix_data[2]``   input, scan in 2
37    south  15   ``pad_pix_data_1``   ``pix_data[1]``   input, scan in 1
38    south  16   ``pad_pix_data_0``   ``pix_data[0]``   input, scan in 0
42    east   1    ``pad_rec_data_0``   ``rec_data[0]``   output 16 mA, scan out 0
43    east   2    ``pad_rec_data_1``   ``rec_data[1]``   output 16 mA, scan out 1
44    east   3    ``pad_vdd_e0``       VDD               core supply
45    east   4    ``pad_vss_e0``       VSS               core supply
46    east   5    ``pad_rec_data_2``   ``rec_data[2]``   output 16 mA, scan out 2
47    east   6    ``pad_rec_data_3``   ``rec_data[3]``   output 16 mA, scan out 3
48    east   7    ``pad_rec_data_4``   ``rec_data[4]``   output 16 mA, scan out 4
49    east   8    ``pad_iovdd_e``      IOVDD             I/O supply
50    east   9    ``pad_rec_clk``      ``rec_clk``       output 16 mA
51    east   10   ``pad_iovss_e``      IOVSS             I/O supply
52    east   11   ``pad_rec_data_5``   ``rec_data[5]``   output 16 mA, scan out 5
53    east   12   ``pad_rec_data_6``   ``rec_data[6]``   output 16 mA, scan out 6
54    east   13   ``pad_rec_data_7``   ``rec_data[7]``   output 16 mA, scan out 7
55    east   14   ``pad_vdd_e1``       VDD               core supply
56    east   15   ``pad_vss_e1``       VSS               core supply
57    east   16   ``pad_rec_valid``    ``rec_valid``     output 16 mA
58    east   17   ``pad_rec_trigger``  ``rec_trigger``   output 16 mA
62    north  1    ``pad_ring_dout``    ``ring_dout``     output 4 mA
63    north  2    ``pad_ring_latch``   ``ring_latch``    input
64    north  3    ``pad_ring_din``     ``ring_din``      input
65    north  4    ``pad_ring_clk``     ``ring_clk``      input
66    north  5    ``pad_vss_n1``       VSS               core supply
67    north  6    ``pad_vdd_n1``       VDD               core supply
68    north  7    ``pad_scan_en``      ``scan_en``       input
69    north  8    ``pad_test_mode``    ``test_mode``     input
70    north  9    ``pad_iovss_n``      IOVSS             I/O supply
71    north  10   ``pad_iovdd_n``      IOVDD             I/O supply
72    north  11   ``pad_pix_data_21``  ``pix_data[21]``  input
73    north  12   ``pad_pix_data_20``  ``pix_data[20]``  input
74    north  13   ``pad_pix_data_19``  ``pix_data[19]``  input
75    north  14   ``pad_vss_n0``       VSS               core supply
76    north  15   ``pad_vdd_n0``       VDD               core supply
77    north  16   ``pad_pix_data_18``  ``pix_data[18]``  input
78    north  17   ``pad_pix_data_17``  ``pix_data[17]``  input
====  =====  ===  ===================  ================  ========================

The pad column counts along the side as the floorplan does, north and south
from west to east, east and west from south to north. Inputs are
``sg13g2_IOPadIn`` cells. The record outputs are ``sg13g2_IOPadOut16mA`` and
``ring_dout`` is ``sg13g2_IOPadOut4mA``.

Supplies
--------

The core runs at 1.2 V (1.08 V at the slow corner, 1.32 V at the fast one).
The repository does not state the I/O supply voltage. The flow and the
sign-off use the I/O cells' characterization at 3.3 V typical (3.0 V slow, 3.6
V fast), so IOVDD is taken as 3.3 V nominal. Every supply pad of one kind must
be connected, because the grid and the pad ring were judged with all of them.

The sign-off power run on the final netlist gave 74.5 mW at the typical corner
on the testbench's sustained workload. Of that, 8.67 mW is in the pad cells
and 65.87 mW in the core, which is the power that the static IR-drop run spread
over the VDD grid. The core current is therefore 65.87 mW / 1.2 V = 54.89 mA,
returned on VSS. The IR-drop outputs give currents per grid segment and not per
pad, so the split between the pads is not given. Spread evenly it is 6.9 mA
per pad. The largest single grid current the solver reported is 8.80 mA on VDD
and 9.78 mA on VSS. The static drop was 0.44% (5.33 mV) on VDD and 0.40% (4.85
mV) on VSS against 3%.

======================================  ==========  ======================================
supply                                  pairs       current at the workload
======================================  ==========  ======================================
VDD and VSS (core, SRAM array)          8           54.89 mA in all, 6.9 mA a pair on
                                                    average (run 048 power and IR runs)
IOVDD and IOVSS (pad cells and loads)   4           not given by the sign-off; see below
======================================  ==========  ======================================

The sign-off does not split the 8.67 mW of the pad cells between the core and
I/O supplies, so the I/O current is not measured. Its load part can be bounded
from the board loads. With 10 pF on each output and IOVDD at 3.3 V, ``rec_clk``
at 67.5 MHz draws 10 pF x 3.3 V x 67.5 MHz = 2.2 mA. Each of the ten record
data, valid and trigger outputs changes at most once per ``rec_clk`` cycle, so
it draws at most 10 pF x 3.3 V x 33.75 MHz = 1.1 mA, and ``ring_dout`` draws at
most 0.2 mA. The worst case is therefore about 13.5 mA over the four IOVDD pads
(3.4 mA a pair), plus the pad cells' own current, which is not given.

Clocks
------

==========  ============  ================================  ==============================
clock       frequency     source                            edge
==========  ============  ================================  ==============================
core_clk    135 MHz       board, lead 23                    rising
pix_clk     100 MHz       forwarded by the front-end with   pixel data sampled on rising
                          the pixel data, lead 10
rec_clk     67.5 MHz      ``core_clk`` / 2, forwarded by    board samples on rising
                          the chip, lead 50
ring_clk    10 MHz        board, lead 65                    ring sampled on rising
==========  ============  ================================  ==============================

``core_clk`` enters at the south-west corner and is balanced across the whole
core. From its pad the latest flip-flop or SRAM clock pin is reached after
2.560 ns at the slow corner and 1.064 ns at the fast one (limit 3.5 ns). The
skew over the flip-flops and the sampling times of the SRAM ports is 0.230 ns
at the fast corner and 0.520 ns at the slow one, within the 0.6 ns limit. At
the slow corner it spans from 2.040 ns at the earliest flip-flops of the
labeler and the merge unit to 2.560 ns at the latest of the merge unit
(``u_core.u_merge``). The full table is generated into "Clock arrival of
core_clk" by ``make clock-arrival``; the copy in the repository was made in
run 048.

``pix_clk`` and ``ring_clk`` are asynchronous to ``core_clk``. ``pix_clk`` may
stop between frames, but the chip takes a beat in only at the edge after the
one that samples it. The last beat before a stop therefore waits at the pads,
and so does a trigger that it completes, until the clock runs again.
``rec_trigger`` sends at most one pulse per ``rec_clk`` cycle and holds up to
15 more, so in a long burst of triggers some are counted in TRIGGERS and never
sent. ``rec_clk`` stays low while the core is in reset.

Port timing at the board
------------------------

The constraints budget every port from its own clock's edge at the chip's
pads, with 10 pF on each output and a board driver like ``sg13g2_buf_4`` on
each input. The table gives the budgets and what the final layout makes of
them. The chip figures come from ``make views-check`` on the delivered views
of run 048's layout (final netlist, SPEF and working-mode constraints,
pessimism removal off), worst over the pins of each port and over the
corners. ``make views-signoff`` times the same views with pessimism removal
on, as the sign-off command does, and finds them within 11 ps of the
command's timing at every compared port endpoint, at the slow and the fast
corner.

============================================  ==============================  ====================================
port                                          budget at the pads              chip, run 048 layout
============================================  ==============================  ====================================
``pix_data``, ``pix_frame``                   change 1.0 ns to 4.0 ns after   setup slack 1.037 ns (slow), hold
                                              ``pix_clk`` rises, captured on  slack 2.099 ns (typical) and 1.677
                                              the next rising edge            ns (fast)
``rec_data``, ``rec_valid``, ``rec_trigger``  change after ``rec_clk`` rises  change 3.08 to 4.95 ns after the
                                              and are valid 6.0 ns before     ``rec_clk`` edge (slow), 1.66 to
                                              the next rising edge, into 10   3.14 ns (typical), 0.97 to 2.16 ns
                                              pF                              (fast), setup slack 2.53 ns, hold
                                                                              slack 0.56 ns
``ring_din``, ``ring_latch``                  change 0 ns to 45 ns after      setup slack 46.51 ns (slow), hold
                                              ``ring_clk`` rises              slack 0.72 ns (fast)
``ring_dout``                                 valid 50 ns after ``ring_clk``  changes 4.92 ns (fast) to 13.64 ns
                                              rises, into 10 pF               (slow) after the ``ring_clk`` edge
============================================  ==============================  ====================================

Each setup and hold slack already includes the constraints' clock uncertainty
(3% of the period for setup, 50 ps for hold) and the 5% on-chip variation.
By these figures the pixel inputs meet their budget with 1.037 ns to spare:
they may arrive as late as 5.037 ns after the ``pix_clk`` edge at the pad and
change as early as 0.677 ns before it (1.0 - 1.677 ns). The sign-off command
reads the same worst pixel setup, +1.037 ns at the slow corner
(``pix_data[16]``), and a worst pixel hold of +1.675 ns at the fast corner.
The board samples the record outputs on the rising edge of ``rec_clk`` that
follows the edge they changed after, so the board has 14.815 - 4.95 =
9.86 ns of setup and 0.97 ns of hold, less its own trace skew between
``rec_clk`` and the data. ``rst_n`` has no board budget: its path to the reset
synchronizers is held to one core period.

Resets
------

``rst_n`` is asynchronous and active low. It resets every domain at once and is
released through a two-stage synchronizer in each domain. Its minimum length is
3 cycles of the slowest running clock: 300 ns in the working mode (three
``ring_clk`` cycles) and 120 ns in test mode (three 40 ns shift cycles).

The ring's CONTROL register holds two soft resets, each asserted while its bit
is 1 and released by writing it back to 0:

=====================  ==============================================  ==========================
reset                  clears                                          minimum length
=====================  ==============================================  ==========================
``rst_n``              everything, including the ring registers        3 cycles of the slowest
                                                                       running clock
core soft reset        core pipeline, queues, label table, slot-valid  one ring frame (33
(CONTROL bit 8)        vector, output queue, counters, STATUS, and     ``ring_clk`` cycles)
                       the pixel domain and FIFO
pixel link reset       pixel domain and both FIFO pointers             one ring frame (33
(CONTROL bit 9)                                                        ``ring_clk`` cycles)
=====================  ==============================================  ==========================

Neither soft reset touches the SRAM contents or the ring registers, and both
have no effect in test mode, where their bits are still written and read back.
While a domain is in reset its port accepts nothing:

* pixel domain: beats are not written to the FIFO, and after the release the
  core drops every beat up to the next frame marker. A marker sampled 3 or more
  ``pix_clk`` edges after ``rst_n`` rises is taken.
* core: ``rec_valid`` and ``rec_trigger`` are low, ``rec_data`` is zero and
  ``rec_clk`` stays low. A record in mid-transfer is lost, and the next record
  after the reset starts with byte 0. The reset reaches the record pins through
  its buffer tree, the output registers and their hold delay chains: in a trial
  of run 021 on release 1.1's layout, at the slow corner, the pins settled
  21.2 ns after ``rst_n`` fell; this has not been measured on the current
  layout, whose gate-level runs with delays allow the record port 30 ns after
  an assertion.
* ring: the shift register neither shifts nor latches. The ring leaves reset two
  ``ring_clk`` edges after ``rst_n`` rises, and those edges do not shift. The
  first response after reset reads as zero.

When ``rst_n`` and a soft reset are asserted together, ``rst_n`` governs, and the
soft-reset bit reads 0 afterwards because CONTROL resets to 0x0003. A soft reset
alone leaves the ring running, so the board releases it by writing the bit back
to 0 in a later ring frame.

Scan test
---------

The chip has full scan with eight chains. ``test_mode`` = 1 switches the clock
muxes so that ``core_clk`` clocks the pixel and ring domains too, passes
``rst_n`` straight to the registers, forces the soft resets off and puts the
chain ends on the ``rec_data`` pads. ``scan_en`` = 1 opens every clock gate and
selects the scan inputs. Both must be 0 in the working mode, and a change of
mode needs a reset.

=====  ==================  ===================  ===========  ==============
chain  scan in (lead)      scan out (lead)      flip-flops   lockup latches
=====  ==================  ===================  ===========  ==============
0      ``pix_data[0]`` 38  ``rec_data[0]`` 42   1,137        1
1      ``pix_data[1]`` 37  ``rec_data[1]`` 43   1,137        1
2      ``pix_data[2]`` 36  ``rec_data[2]`` 46   1,137        1
3      ``pix_data[3]`` 33  ``rec_data[3]`` 47   1,137        1
4      ``pix_data[4]`` 32  ``rec_data[4]`` 48   1,137        1
5      ``pix_data[5]`` 29  ``rec_data[5]`` 52   1,137        1
6      ``pix_data[6]`` 28  ``rec_data[6]`` 53   1,137        1
7      ``pix_data[7]`` 27  ``rec_data[7]`` 54   1,137        3
=====  ==================  ===================  ===========  ==============

The lengths and latches are those that the own scan-shift check traced and
shifted on run 048's final netlist (9,096 flip-flops, no wrong bit). Each chain
starts on a flip-flop of the pixel tree, and no chain passes from a
synchronizer's first stage to anything but its second stage. Where a chain passes from one clock
tree into another, a lockup latch follows the last flip-flop of the first tree
and is open while that flip-flop's clock is low.

The tester drives ``core_clk`` at 25 MHz (40 ns). The shift mode is timed with
``test_mode`` = 1 and ``scan_en`` left free, so the same timing covers shift
and capture. Inputs (``pix_data``, ``pix_frame``, ``ring_din``,
``ring_latch``, ``scan_en``, ``rst_n``) must be valid within 10 ns after the
``core_clk`` edge, and the outputs (``rec_data``, ``rec_clk``, ``rec_valid``,
``rec_trigger``, ``ring_dout``) are compared up to 10 ns before the next edge.
A capture is one or more ``core_clk`` cycles with ``scan_en`` = 0. ``rst_n``
must be held high in shift, because in test mode it reaches the registers
directly. The shift through all eight chains and one capture were simulated on
the final netlist with the layout's delays at the slow and fast corners, inputs
changing 20 ns after each edge and outputs read 20 ns after it: no timing check
failed, and the captured bits equalled those of the same run without delays
(run 048, ``make timing-scan``). The registers behind the SRAMs' read ports
captured unknown bits there, because that run writes no SRAM word before it
reads one.

The SRAMs are neither on the chains nor wrapped for test. They stay on
``core_clk`` in test mode, and their enables and addresses come from flip-flops
on the chains, so shifting can read and write arbitrary words. Their built-in
self-test pins are tied off, so the chip offers no memory test. The SRAM
contents after a scan test are arbitrary. The function tolerates that, because
it never reads a word that has not been written since reset.

Power
-----

The sign-off power run of run 048 gave 74.5 mW at the typical corner (1.2 V,
25 C) on the testbench's sustained workload, against the specification's
estimate of about 90 mW. It splits as follows.

=====================  =========  =====================  =========
by kind                mW         by group               mW
=====================  =========  =====================  =========
internal               55.12      sequential             41.10
switching              19.41      clock                  18.05
leakage                0.02       pad cells              8.67
                                  SRAM macros            4.75
                                  combinational          1.97
total                  74.54      total                  74.54
=====================  =========  =====================  =========

Each figure is rounded to 0.01 mW, so the kinds add to 74.55.

No power figure is given at the slow or fast corner, nor for the scan test.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed database into
``build/flow/views``, after the GDS:

===============================  ===============================================
file                             contents
===============================  ===============================================
``llucmajor_trg.gds``            layout with seal ring and fill
``llucmajor_trg.lef``            abstract of the chip
``llucmajor_trg_slow.lib``       timing model at 1.08 V, 125 C
``llucmajor_trg_typ.lib``        timing model at 1.2 V, 25 C
``llucmajor_trg_fast.lib``       timing model at 1.32 V, -40 C
``llucmajor_trg.v``              final netlist without bond pads, corners and
                                 fillers
``llucmajor_trg_<corner>.spef``  parasitics at each corner
``llucmajor_trg_func.sdc``       working-mode constraints as the flow read them
``llucmajor_trg_shift.sdc``      scan shift constraints as the flow read them
===============================  ===============================================

Both constraint files are written from the routed database with the clock
tree built, so each propagates its clocks when read alone.

The parasitics come from one nominal extraction of the database built from
the final DEF, with the kit's extraction rules and the technology LEF's via
resistances, as the sign-off command extracts it. The slow corner's file
carries 1.12 times the extracted capacitance, the fast corner's 0.88 times
and the typical corner's 1.00, resistance unchanged, as the command's corners
do. The 43 nets from the signal ports to their pad cells carry no
parasitics: they have no routed wire, lie inside the bond pad and the pad
cell, and the pad cell's Liberty pin capacitance (0.22 pF at the slow corner
for ``sg13g2_IOPadIn``) models them. ``make views-signoff`` reads the final
netlist, each corner's SPEF and the working-mode constraints into one
session, as the board does, and compares every row of the command's timing
table that starts at a timed input or ends at a timed output with the worst
path between the same two points; it fails on a difference of more than
25 ps. On run 048's views the largest difference was 11 ps
(``pix_data[19]`` hold slack, slow) and 4 ps at the fast corner.

The timing models are written from the working-mode constraints with the
clock tree in place, each corner in a session of its own with only that
corner's libraries loaded, since with several corners loaded a model takes
the slow corner's clock-to-output at the fast one too. In run 048's views the
clock-to-output from ``core_clk`` to ``rec_data[0]`` at the smallest load of
the tables is 10.191 ns slow, 6.210 ns typical and 4.145 ns fast. The
constraints give every input the board's driving cell; on release 1.1's
layout run 018 wrote the slow and fast models again without it, and every
number equalled run 017's to the last printed digit, so the models' arcs do
not count the driver. They carry no
on-chip variation of their own, so the board's timing run applies its derates
to them. ``make views-check`` reads each
model with the chip's LEF into a netlist that holds the chip alone, and
compares every port figure above (setup and hold slack at each input, arrival,
slack and delay after ``rec_clk`` at each output) with a flat run of the final
netlist, its SPEF and the working-mode constraints at the same corner. It
fails on a difference of more than 25 ps. On run 048's views the largest
difference was 8 ps (``rec_data[4]`` setup slack, slow). The model cannot see that a record register and
``rec_clk`` share their clock path, so both runs of the check leave pessimism
removal off. Its path from ``rst_n`` is not compared, because that constraint
ignores clock latency, which the model's arcs hold inside.

Open items
----------

The chip is not signed off. Run 048, the whole sign-off of commit 5358971,
ended in SIGNOFF OPEN, with 29 groups passed and only the two ring runs of
``gatesim`` open. Setup, hold, recovery and removal passed in both modes at
every corner, as did crossings, the electrical limits, DRC with the kit's
extra rules, LVS, the static IR drop and every own check. These items stand
open:

* The test-mode ring runs of the testbench fail on the synthesized and the
  final netlists, because every ring response reads zero. This is a fault of
  the sign-off command's simulator, which keeps ``test_mode & rst_n``, shared by
  the netlist's two reset bypass muxes, in a temporary that it assigns only at
  time zero, so the ring and core resets never release in test mode. Both runs
  are listed in ``signoff/pending``. Under the release bars a pending item
  counts as failed. The own check ``ring-netlist`` stands in for the two runs
  and passed on both netlists from all three starts in run 048. Every whole
  run from run 014 to run 048 but the stopped run 044 tried the two runs with
  version 1.6d of the command, with the same failure.
* Gate-level runs with the final layout's delays (``make timing-sim`` and
  ``make timing-scan``, run 048) cover the bench's ten runs, the two that the
  bench starts from random register values from a random start too, and the
  scan shift through the eight chains at 25 MHz with one capture edge, whose
  bits equal those of the same run without delays: all pass at the slow and
  the fast corner, the ring run's test-mode phase at the tester's 40 ns clock
  included. The judgement allows setup and hold misses up to 30 ns after a
  reset assertion, and the longest timed path from an assertion through the
  registers' clears to a register input is 17.6 ns at the slow corner
  (``make reset-reach``). No test patterns have been generated.
* ``make views-signoff`` does not compare the setup of ``ring_din`` nor the
  hold of ``ring_latch``, because no endpoint of the sign-off command's timing
  table has its worst path of that kind from them; it prints the views' own
  figures for the two.
* The chip sends at most 0.84 records a frame on the record port and drops the
  rest, counted in RECORDS_DROPPED. While more than about 4.2 flagged clusters
  a frame expire, the label table holds their labels longer than 12 frames
  plus a sweep pass, and fresh labels for other clusters can run short, seen in
  LABELS_EXHAUSTED (specification, label budget; run 027).

Releases 1.0 (commit 20242cf, run 012) and 1.1 (commit 1baf805, run 017) have
the earlier frame order of the record unit, under which records of clusters
older than 127 frames go wrong and slow tracks never fire, and their own
layouts. No release has been made of the current design.

The pad-to-lead bond and the I/O supply current are not given in the
repository, as stated above.
