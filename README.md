# Llucmajor-TRG

Llucmajor-TRG is the track-trigger chip of an air-fluorescence telescope
camera. It takes the 440 hit bits of the camera, one 22-bit column per 100 MHz
beat, finds clusters of touching hits across columns and frames, raises
`rec_trigger` when a cluster looks like a track, and sends the record of every
triggered cluster on an 8-bit record port. It is built flat in IHP SG13G2 with
a 67-pad ring, eight two-port SRAMs and a 135 MHz core clock.

![layout](doc/llucmajor_trg_layout.png)

The specification is `doc/plan.rst`, what the board sees at the pins and
registers is `doc/interface.rst`, and the reviews of the plan are in
`doc/design_review.rst`. Board, package and test engineers start from
`doc/integration.rst`. The table of clock arrival at every SRAM pin and flop
group is `doc/clock_arrival.rst`, which `make signoff` writes. Runs and their
records are in `runs/`.

## Status

**The design is not signed off.** The latest whole run of the flow and the
sign-off is run 048 (`runs/048_signoff_views_extraction.rst`), on a clean
clone of commit 5358971 on 2026-12-26, with version 1.6d of the sign-off
command (`--record`, no release bars), which gave

    SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
    not applicable: frozen, rebuilt, levels, record

Every check of the command but the two test-mode ring runs passed (`record`
wrote the layout's figures to `runs/signoff.csv` and compared none). The two
ring runs stand in `signoff/pending` as a fault of the command's simulator.
Every own check passed, among them the clock arrival check and the check of
the delivered views' port timing against the command's. The figures below
are run 048's, on the layout of commit 5358971, unless a row names another
run; the commits after it change documents only.

The record unit orders frame numbers by their age at the operation's frame
(specification, section Record unit), so records stay right up to a cluster
age of 255 frames. Releases 1.0 (commit 20242cf, run 012) and 1.1 (commit
1baf805, run 017), neither signed off, took x as earlier than y when
(y - x) mod 256 lay in 1 to 127: the record of a cluster older than 127 frames
shows a later first frame, and a slow track whose fifth pixel comes 128 or
more frames after its first never fires. No release has been made of the
current design. The flow builds the layout whole from the RTL; no ECO or
metal-change script of an earlier layout is in the tree.

| target | limit | release 1.1 (run 017) | run 048 | state (run 048) |
|---|---|---|---|---|
| setup, every mode and corner, 5% OCV | >= 0 | +0.252 ns (func, slow) | +0.382 ns (func, slow) | met |
| hold, every mode and corner | >= 0 | +0.119 ns (shift, fast) | +0.121 ns (func and shift, fast) | met |
| pixel inputs against their budget (4.0 ns max, 1.0 ns min from `pix_clk`), by the sign-off command and by the delivered views | slack >= 0 | setup +2.346 ns by the command (run 043) | setup +1.037 ns (slow), hold +1.675 ns (fast) by the command; the views within 0.011 ns of it | met |
| delivered views against the sign-off command at every port endpoint (own check `views-signoff`) | within 25 ps | not checked | within 0.011 ns (slow) and 0.004 ns (fast) | met |
| core clock insertion from the pad | 3.5 ns | 2.307 ns slow, 0.999 ns fast | 2.560 ns slow, 1.064 ns fast | met |
| skew over flops and SRAM clock pins, SRAM internal delay counted | 0.6 ns | 0.451 ns slow, 0.189 ns fast | 0.520 ns slow, 0.230 ns fast | met |
| hold buffers | under 8% of cell area | 0.93% (1,356 cells) | 1.25% (1,795 cells) | met |
| static IR drop, each rail | 3% | 0.36% VDD, 0.32% VSS | 0.44% VDD, 0.40% VSS | met |
| supply grid within the LEF's DC current limits | within | worst Metal1 rail at 18% of its limit | worst Metal1 rail at 18% of its limit | met |
| DRC with seal ring and fill, the kit's extra rules included, LVS | clean | 0 markers, 0 faults (extra rules: run 019) | 0 markers, 0 faults | met |
| antenna rule with the diode counted from the joining layer (own check) | 0 markers | 0 markers | 0 markers | met |
| signal wiring on Metal1 to Metal5 | no top-metal wire | 0 um on TopMetal1 and TopMetal2 | 0 um on TopMetal1 and TopMetal2 | met |
| global routing over the adjusted capacity | 0 tracks | 0 tracks | 0 tracks at the end (1 track on 1 gcell edge after the slew and load repair) | met |
| die area | 6,600,000 to 6,760,000 um2 | 6,718,464 um2 (2,592 um square) | 6,718,464 um2 | met |
| throughput (`ops_per_frame`) | at least 27 | 27.00 | 27.00 | met |
| trigger latency (`trigger_cycles`) | at most 22 | 16.82 | 16.82 | met |
| coverage of lines and branches | 90% | 100% and 100% | 100% and 100% | met |
| mutants caught | 85% and 70% | 93% and 75% (100% in runs 027 to 042) | 93% (28 of 30) and 100% (20 of 20) | met |
| gate-level runs on both netlists | pass | all but the ring run's test-mode phase | all but the ring run's test-mode phase | open (simulator fault) |
| gate-level runs with the final layout's delays: the bench runs, the scan shift and one capture (own checks) | pass | all ten pass (runs 032 to 042, release 1.1's layout) | all ten bench runs and the scan shift with one capture pass at slow and fast | met |
| power at the workload (typical) | measured | 73.4 mW | 74.5 mW | |
| logic cells | about 31,000 | 71,693 synthesized | 71,641 synthesized | estimate corrected: it left out the label table's look-ups |

Closed in runs 043 to 048: the frame order of the record unit (records of
clusters older than 127 frames, slow tracks), checked by two cases of the
directed run that fail the earlier RTL; the delivered shift-mode constraints,
which propagate their clocks when read alone (`make shift-view`: +0.122 ns of
hold at the fast corner in run 048, against +0.121 ns at the sign-off
command); the delivered parasitics, which come from the same extraction of
the final DEF as the command's, scaled to each corner as the command scales
it, with the port-to-pad nets left to the pads' Liberty models, so that the
views give the pixel inputs the budget of the requirements (`make
views-signoff`, `doc/integration.rst`, port timing and hand-off views); the
clock arrival check, which run 046's layout failed on an unloaded clock
buffer; and, on the way to the new layout, setup, hold in the shift mode, the
slew limit, the crossings check and the skew, each of which a layout of runs
043 to 045 missed.

Open:

* The ring run fails in its test-mode phase on both netlists under the sign-off
  command. The command's simulator keeps a term that both reset bypass muxes
  share at its time-zero value; the same build with its data-flow optimization
  off passes, and so does the four-state simulator (`runs/009_closure.rst`). The
  two items stand in `signoff/pending` as a fault of the tool, and the own check
  `make ring-netlist` stands in for them and passes. Under the release bars a
  pending item counts as failed, so the chip cannot be signed off while the
  tool has this fault. Tried again in every whole run from run 014 to run 048
  but the stopped run 044, and in twelve runs of `--only gatesim`, with the
  command's version 1.6d: the same failure each time. The own check `make
  timing-sim` passes the ring run, test-mode phase included, on the final
  netlist with the layout's delays at both corners (runs 021, 023 to 028, 030,
  032, 034, 036, 040, 042 and 045 to 048).
* The own check `make views-signoff` compares every row of the sign-off
  command's timing table that starts at a timed input or ends at a timed
  output. The table holds the worst path at each endpoint, and no endpoint's
  worst setup path starts at `ring_din`, nor its worst hold path at
  `ring_latch`, so those two figures are not compared; the check prints the
  views' own figure for each (run 048, slow corner: `ring_din` setup slack
  +47.902 ns, `ring_latch` hold slack +2.076 ns).
* Gate-level runs with the final layout's delays (`make timing-sim`,
  `make timing-scan`) cover the bench's ten runs and the scan shift with one
  capture edge. The shower run with seed 2 and the second resets run start
  from random register values, as in the bench, the others from 0. The
  judgement allows setup and hold misses up to 30 ns after a reset assertion,
  and the own check `make reset-reach` times the longest path from an
  assertion through the registers' clears to a register input inside that
  window (17.6 ns at the slow corner in run 048); that the SRAM pins' misses in the window do no harm rests
  on the specification (no SRAM word written before a reset is read), since
  the kit's SRAM models do not act on a missed check. One capture edge from
  one random state is compared with the same run without delays; no test
  patterns have been generated and no fault coverage is claimed.
* Two mutants of the sign-off command's draw survive (runs 027 to 048), each
  with its reason in `tb/README.rst`: the flag that a link carries to the
  surviving root, which the JOIN's own write sets again a few cycles later, so
  that no run can tell it at the pins, and the scan input of a scan-out
  multiplexer, tied low in the RTL. The bench checks label numbers only in its
  case on chosen labels, and sees a label freed while in use only where the
  label census runs, at the end of every run but the workload and ring runs.
  It checks that a trigger found after CONTROL bit 0 is cleared is neither
  counted nor sent only with no trigger in flight, and does not check that an
  event wins over a STATUS clear in the same core cycle, since neither can be
  placed from the pins (`tb/README.rst`).
* Two findings of the design review (`doc/design_review.rst`, review of the
  revised plan) stand open as limits of the design, stated in the
  specification: T6, a burst of four isolated runs a column right after reset
  can empty the eight-label prefetch buffer, so that runs a few columns later
  are dropped and counted in LABELS_EXHAUSTED; and T7, the track test sees
  only the two ends of the long axis, so arrival frames 1, 2, 2, 2, 1 along it
  pass. Findings B1, B2 and B4 of the bench are stated there too: the sweep
  passes at most about 4.2 records a frame, so with more flagged clusters than
  that expiring a frame their labels are held longer and fresh labels can run
  short (run 027); at most 15 trigger pulses wait for `rec_trigger`, so in a
  long burst some triggers are counted in TRIGGERS and never sent; and the
  last beat before `pix_clk` stops waits at the pads, with any trigger that it
  completes, until the clock runs again (run 039). A record of a cluster older
  than 255 frames holds its frames modulo 256 (specification, section Record
  unit).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global and detailed placement with its checks, the equivalence of the
placed netlist with the RTL, the sign-off command's early check on the placed
DEF, and the floorplan and scan check, and prints a count of the steps (7 steps,
about 9 minutes; 10 minutes 15 seconds from a clean clone of commit 9db6408 with an empty HOME, on the machine of runs 047 and 048, with nothing else running). Other targets: `make bench`, `make place`, `make gds`,
`make views` (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC),
`make layout-picture`, `make shift-view` (scan-shift timing from the delivered netlist,
fast SPEF and shift-mode constraints read alone), `make record-stage` (setup slack into the
record unit's combine stage by field, from the sign-off command's endpoints),
`make signoff` (everything from a clean checkout to GDS
and views, then the sign-off command, which also plants the bugs of
`tests/cases/faults` in copies of the project, and the own checks;
`SIGNOFF_FLAGS=--release` applies the release bars), `make own-checks` (clock arrival, hold buffers,
current density, scan shift, the views against the flat layout, the views'
port timing against the sign-off command's timing table, the ring
run on both netlists, the strict antenna check with its test, and the ten bench
runs and the scan shift and capture with the layout's delays with their tests,
and the reach of a reset assertion against their window;
46 to 50 minutes alone in runs 032 to 042, and 88 minutes in run 048 beside
the sign-off command, whose DRC with the kit's extra rules took 93 minutes;
run 048 took 2 hours from a clean clone to the last check) and `make
model` (the two protocol models, outside CI).

The tools that the project needs, beyond the IHP SG13G2 kit and
OpenROAD-flow-scripts, are the installed sign-off command `signoff`, Verilator,
KLayout, OpenROAD and the synthesis, layout, simulation and equivalence
programs named in `tools/README.rst`. Everything that names those four
programs lives in `tools/`.
