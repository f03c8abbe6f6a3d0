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

**Release 1.1 is commit 1baf805. It is not signed off.** It was judged in run
017 (`runs/017_release.rst`), a `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of that commit on 2026-12-24 with version 1.6d of the sign-off
command, which gave

    SIGNOFF FAIL llucmajor_trg (not signed off): 29 passed; failed: gatesim

Every check of the command but the two test-mode ring runs passed, and so did
every own check. The two ring runs stand in `signoff/pending` as a fault of
the command's simulator, and under the release bars a pending item counts as
failed. The figures below and in `doc/integration.rst` are run 017's, at
commit 1baf805, but for the rows that name runs 019 and 023; the notes also
give run 018's check of the timing models, made on that build.

Run 020 (`runs/020_signoff_new_machine.rst`, commit ec2ebd4), a plain
`make signoff` from a clean clone on a new machine, rebuilt the same final DEF
and gave the same figures, with SIGNOFF OPEN and only the ring runs open; it
was the first whole run with the kit's extra DRC rules, which found nothing.
Run 021 (`runs/021_timing_sim.rst`, commit f6ad0a6) made the first gate-level
runs with the layout's delays on run 020's build: the workload and the ring
run, test-mode phase included, pass at the slow and fast corners. Run 023
(`runs/023_timing_sim_all_runs.rst`, commits 348f562 and 5c0379b) extended these own checks
to nine of the bench's ten runs and to the scan shift with one capture edge,
all passing at both corners on the same build, and tried the ring runs under
the sign-off command once more, with the same failure. Run 024
(`runs/024_signoff_with_timing_sims.rst`, commit 5c0379b), a plain `make
signoff` from a clean clone, rebuilt the same final DEF again, gave the same
figures and SIGNOFF OPEN with only the ring runs open, and passed every own
check, these runs with delays included. Run 025
(`runs/025_mutant_survivors.rst`, commits 7afc15a and 4f0b018), on run 024's
build, gave the bench three cases that catch four of the mutants that had
survived the mutant check (19 of 20 control mutants caught, against 15), and
tried the ring runs once more, with the same failure. Run 026
(`runs/026_signoff_with_new_bench_cases.rst`, commit dacad69), a plain `make
signoff` from a clean clone, gave the same final DEF and figures as run 024
but for the control mutants (95%), SIGNOFF OPEN with only the ring runs open,
and every own check passed, the new bench cases included. Run 027
(`runs/027_record_drop_limit.rst`, commits 3706621 to 4f2b7d0), on run 026's
build, drove RECORDS_DROPPED to its limit in the overload run, which catches
the last surviving control mutant (20 of 20), made the bench check the root
labels of the tracks on chosen labels and follow a frame kept across a pixel
link reset, stated the sweep's record rate in the specification (finding B1),
and tried the ring runs twice more, with the same failure. The three bugs that
these cases were written for are planted by the sign-off command as faults
(`tests/cases/faults`), and each fails its bench run. Run 028
(`runs/028_signoff_with_planted_faults.rst`, commit 4f2b7d0) was a
plain `make signoff` from a clean clone: the same final DEF and figures as run
026 but for the control mutants (100%), SIGNOFF OPEN with 30 groups passed and
only the ring runs open, the planted faults caught, and every own check
passed. Run 029 (`runs/029_framing_census.rst`, commits 829f19f and 9a0652d),
on run 028's build, tried the ring runs once more, with the same failure, and
gave the framing run a label census, which catches a label lost at each pixel
link reset, now a fourth planted fault. Run 030
(`runs/030_signoff_with_framing_census.rst`, commit 9a0652d), a plain `make
signoff` from a clean clone, gave the same final DEF and figures as run
028, SIGNOFF OPEN with 30 groups passed and only the ring runs open, the four
planted faults caught, and every own check passed. Run 031
(`runs/031_random_start_with_delays.rst`, commits 6ff77fd and 6cea18c), on
run 030's build, tried the ring runs once more, with the same failure, and ran
the two bench runs that start from random register values with the layout's
delays from a random start too; both pass at both corners, so `make
timing-sim` now covers all ten runs of the bench. Run 032
(`runs/032_signoff_with_all_bench_runs_timed.rst`, commit 861468c), a plain
`make signoff` from a clean clone, gave the same final DEF and figures as run
030, SIGNOFF OPEN with 30 groups passed and only the ring runs open, and every
own check passed, all ten bench runs with the layout's delays included. Run 033
(`runs/033_register_behaviour_specified.rst`, commits 36503c7 and bd3ae56)
tried the ring runs once more, with the same failure, and settled five points
of register behaviour that the interface description had left open (undefined
bits, request bits 23:16, CONTROL bits 8 and 9 in test mode, TRIGGERS with
the trigger pin disabled, STATUS bit 3 after a pixel link reset). The bench
checks each, and four more planted faults, eight in all, each fail their run.
Run 034 (`runs/034_signoff_with_register_checks.rst`, commit bd3ae56), a plain
`make signoff` from a clean clone, gave the same final DEF and figures as run
032, SIGNOFF OPEN with 30 groups passed and only the ring runs open, the eight
planted faults caught, and every own check passed, the new register checks on
both netlists and with the layout's delays included. Run 035
(`runs/035_runs_counter_rule.rst`, commits 9ca1fc0 and 4dda1fb) found that the
bench accepted a RUNS counter that also counts the dropped runs; the interface
description now gives the rule, the bench holds every run to it, and the fault
is planted as a ninth. Run 036 (`runs/036_signoff_with_runs_rule.rst`, commit
4dda1fb), a plain `make signoff` from a clean clone, gave the same final DEF
and figures as run 034, SIGNOFF OPEN with 30 groups passed and only the ring
runs open, the nine planted faults caught, and every own check passed. Run 037
tried the ring runs once more, with the same failure. Run 038
(`runs/038_columns_past_the_fourth.rst`, commits ecfab3b and 389b682) gave the
directed run 81 columns with more than four runs, which catch a run finder
whose fourth run takes the later runs, now a tenth planted fault. Run 039
(`runs/039_trigger_and_output_limits.rst`, commits dcad4e1 and f9c5959) stated
and checked that at most 15 trigger pulses wait for the pin, that queued
records and waiting pulses are still sent after CONTROL bits 1 and 0 are
cleared, and that the last beat before `pix_clk` stops waits at the pads
(findings B2 to B4 of the design review), with two more planted faults. Run
040 (`runs/040_signoff_with_output_limits.rst`, commit f9c5959), a plain `make
signoff` from a clean clone, gave the same final DEF and figures as run 036,
SIGNOFF OPEN with 30 groups passed and only the ring runs open, the twelve
planted faults caught, and every own check passed, the new cases with the
layout's delays included. Run 041
(`runs/041_threshold_write_and_status_clear.rst`, commit 771b317) stated what
a threshold write does to a living cluster and that an event wins over a
STATUS clear, and checks the first. Run 042
(`runs/042_signoff_with_workload_census.rst`, commit 8aa9a28) is the latest
plain `make signoff` from a clean clone: the same final DEF and figures as run
040 but for the power at the workload, SIGNOFF OPEN with 30 groups passed and
only the ring runs open, the twelve planted faults caught, and every own check
passed. Its bench ended the workload run with a label census, which stretched
the run that gives the activity for power and lowered that figure by 1.5%, so
commit 2090fb0 took the census out again; the bench is otherwise run 042's.

Release 1.1 has the layout first made in run 015 (`runs/015_no_overflow.rst`,
commit e3f3554). It leaves out the rail stacks that crowded the parent-table
SRAMs' east end and sets the Metal2 and Metal3 routing adjustments to the loss
that the detailed router showed, and global routing ends with no track over
the adjusted capacity. Run 016 (`runs/016_signoff_open.rst`, commit c27c1bc),
a plain `make signoff` that made the same final DEF, ended in SIGNOFF OPEN with
only the ring runs open. Release 1.0 (commit 20242cf, run 012,
`runs/012_release.rst`) is the earlier layout, with 8 tracks over the adjusted
capacity at global routing. The RTL was frozen at commit 04debc9 and changed
once after that, to give the frame store's root look-up a register stage of its
own (reason and figures in `runs/009_closure.rst`). The layout picture above
and `doc/clock_arrival.rst` are from release 1.1's layout.

| target | limit | release 1.0 (run 012) | release 1.1 (run 017) | state (run 017) |
|---|---|---|---|---|
| setup, every mode and corner, 5% OCV | >= 0 | +0.452 ns (func, slow) | +0.252 ns (func, slow) | met |
| hold, every mode and corner | >= 0 | +0.014 ns (shift, fast) | +0.119 ns (shift, fast) | met |
| core clock insertion from the pad | 3.5 ns | 1.951 ns slow, 0.912 ns fast | 2.307 ns slow, 0.999 ns fast | met |
| skew over flops and SRAM clock pins, SRAM internal delay counted | 0.6 ns | 0.406 ns slow, 0.156 ns fast | 0.451 ns slow, 0.189 ns fast | met |
| hold buffers | under 8% of cell area | 0.69% (1,029 cells) | 0.93% (1,356 cells) | met |
| static IR drop, each rail | 3% | 0.36% VDD, 0.32% VSS | 0.36% VDD, 0.32% VSS | met |
| supply grid within the LEF's DC current limits | within | worst Metal1 rail at 18% of its limit | worst Metal1 rail at 18% of its limit | met |
| DRC with seal ring and fill, LVS | clean | 0 markers, 0 faults | 0 markers, 0 faults | met |
| the kit's extra DRC rules (left out at a release) | clean | not run | 0 markers (run 019, `--only drc`) | met |
| antenna rule with the diode counted from the joining layer (own check) | 0 markers | not run | 0 markers | met |
| signal wiring on Metal1 to Metal5 | no top-metal wire | 0 um on TopMetal1 and TopMetal2 | 0 um on TopMetal1 and TopMetal2 | met |
| global routing over the adjusted capacity | 0 tracks | 8 tracks | 0 tracks | met |
| die area | 6,600,000 to 6,760,000 um2 | 6,718,464 um2 (2,592 um square) | 6,718,464 um2 | met |
| throughput (`ops_per_frame`) | at least 27 | 27.00 | 27.00 | met |
| trigger latency (`trigger_cycles`) | at most 22 | 16.82 | 16.82 | met |
| coverage of lines and branches | 90% | 100% and 100% | 100% and 100% | met |
| mutants caught | 85% and 70% | 93% (28 of 30) and 75% (15 of 20) | 93% and 75% | met; 93% and 100% (20 of 20) in runs 027, 028, 030, 032, 034, 036, 040 and 042 |
| gate-level runs on both netlists | pass | all but the ring run's test-mode phase | all but the ring run's test-mode phase | open (simulator fault) |
| gate-level runs with the final layout's delays: the bench runs, the scan shift and one capture (own checks) | pass | not run | nine runs pass at slow and fast (run 023); all ten pass (runs 032, 034, 036, 040 and 042) | met |
| power at the workload (typical) | measured | 73.2 mW | 73.4 mW | |
| logic cells | about 31,000 | 71,693 synthesized | 71,693 synthesized | estimate corrected: it left out the label table's look-ups |

Closed since run 008: setup at the slow corner, shift-mode removal, DRC and LVS
of the fill, the skew margin, and global-route overflow (3,163 tracks in run
008, 8 in runs 012 to 014, none in runs 015 to 017). `record` failed in runs
012 and 015, each time because the new layout moved the worst setup slack by
more than 2% of the period; the figures were recorded and it passed in runs
013, 014, 016 and 017.

Open:

* The ring run fails in its test-mode phase on both netlists under the sign-off
  command. The command's simulator keeps a term that both reset bypass muxes
  share at its time-zero value; the same build with its data-flow optimization
  off passes, and so does the four-state simulator (`runs/009_closure.rst`). The
  two items stand in `signoff/pending` as a fault of the tool, and the own check
  `make ring-netlist` stands in for them and passes. Under the release bars a
  pending item counts as failed, so the chip cannot be signed off while the
  tool has this fault. Tried again in runs 014 to 017, 020, 024, 026, 028,
  030, 032, 034, 036, 040 and 042 and in twelve runs of `--only gatesim`, on
  run 016's build, in run 018 (`runs/018_retry_and_views_probe.rst`) on run
  017's, in run 023 on run 020's, three in run 025 on run 024's, two in run
  027 on run 026's, one in run 029 on run 028's, one in run 031 on run 030's,
  one in run 033 on run 032's and one in run 037 on run 036's, with the
  command's version 1.6d: the same failure each time. The own check `make
  timing-sim` passes the ring run, test-mode phase included, on the final
  netlist with the layout's delays at both corners (runs 021, 023 to 028, 030,
  032, 034, 036, 040 and 042).
* Gate-level runs with the final layout's delays (`make timing-sim`,
  `make timing-scan`) cover the bench's ten runs and the scan shift with one
  capture edge (runs 032, 034, 036, 040 and 042; nine runs, all from registers at 0, in runs 023, 024,
  026, 028 and 030). The shower run with seed 2 and the second resets run
  start from random register values, as in the bench, the others from 0. The
  judgement allows setup and hold misses up to 30 ns after a reset assertion;
  in runs 032 to 042 each resets run has 975 such misses at the slow corner and 267
  at the fast one, at most 10.8 ns after an assertion of its own run (measured in run 032). The own check `make reset-reach`
  times the longest path from an assertion through the registers' clears to a
  register input at 15.5 ns at the slow corner (runs 032 to 042),
  inside the window; that the SRAM pins' misses in the window do no harm rests
  on the specification (no SRAM word written before a reset is
  read), since the kit's SRAM models do not act on a missed check. One capture
  edge from one random state is compared with the same run without delays; no
  test patterns have been generated and no fault coverage is claimed.
* Two mutants of the sign-off command's draw survive (run 027), each with
  its reason in `tb/README.rst`: the flag that a link carries to the
  surviving root, which the JOIN's own write sets again a few cycles later, so
  that no run can tell it at the pins, and the scan input of a scan-out
  multiplexer, tied low in the RTL. The bench checks label numbers only in its
  case on chosen labels, and sees a label freed while in use only where the
  label census runs, at the end of every run but the workload and ring runs. It checks that a
  trigger found after CONTROL bit 0 is cleared is neither counted nor sent only
  with no trigger in flight, and does not check that an event wins over a
  STATUS clear in the same core cycle, since neither can be placed from the
  pins (`tb/README.rst`).
* The kit's extra DRC rules are left out of a release run of over 10,000 cells
  by the command, so run 017 did not run them. Run 019
  (`runs/019_extra_drc_rules.rst`) ran them with `--only drc` on release 1.1's
  layout, at commit d124896, which turns them on for every run but a release:
  no marker (beside the Pad.fR markers inside the pads, which the command does
  not count, as in run 017). Runs 020 and 024, whole plain runs of the same
  layout, ran them too, with the same result.
* Two findings of the design review (`doc/design_review.rst`, review of the revised plan)
  stand open as limits of the design, stated in the specification: T6, a burst
  of four isolated runs a column right after reset can empty the eight-label
  prefetch buffer, so that runs a few columns later are dropped and counted in
  LABELS_EXHAUSTED; and T7, the track test sees only the two ends of the long
  axis, so arrival frames 1, 2, 2, 2, 1 along it pass. Findings B1, B2 and B4
  of the bench are stated there too: the sweep passes at most about 4.2
  records a frame, so with more flagged clusters than that expiring a frame
  their labels are held longer and fresh labels can run short (run 027); at
  most 15 trigger pulses wait for `rec_trigger`, so in a long burst some
  triggers are counted in TRIGGERS and never sent; and the last beat before
  `pix_clk` stops waits at the pads, with any trigger that it completes, until
  the clock runs again (run 039).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global and detailed placement with its checks, the equivalence of the
placed netlist with the RTL, the sign-off command's early check on the placed
DEF, and the floorplan and scan check, and prints a count of the steps (7 steps,
about 7 minutes; 6 minutes 52 seconds from a clean clone of commit 4141e19 with an
empty HOME, after run 042). Other targets: `make bench`, `make place`, `make gds`,
`make views` (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC),
`make layout-picture`, `make signoff` (everything from a clean checkout to GDS
and views, then the sign-off command, which also plants the bugs of
`tests/cases/faults` in copies of the project, and the own checks;
`SIGNOFF_FLAGS=--release` applies the release bars), `make own-checks` (clock arrival, hold buffers,
current density, scan shift, the views against the flat layout, the ring
run on both netlists, the strict antenna check with its test, and the ten bench
runs and the scan shift and capture with the layout's delays with their tests,
and the reach of a reset assertion against their window;
46 to 50 minutes after the sign-off command in runs 032 to 042, whose DRC
with the kit's extra rules took 61 minutes in run 042, a plain run, and 22
without them in run 017, a release run; the whole of run 042 took 2 hours 1
minute) and `make
model` (the two protocol models, outside CI).

The tools that the project needs, beyond the IHP SG13G2 kit and
OpenROAD-flow-scripts, are the installed sign-off command `signoff`, Verilator,
KLayout, OpenROAD and the synthesis, layout, simulation and equivalence
programs named in `tools/README.rst`. Everything that names those four
programs lives in `tools/`.
