# Llucmajor-TRG

Llucmajor-TRG is the track-trigger chip of an air-fluorescence telescope
camera. It takes the 440 hit bits of the camera, one 22-bit column per 100 MHz
beat, finds clusters of touching hits across columns and frames, raises
`rec_trigger` when a cluster looks like a track, and sends the record of every
triggered cluster on an 8-bit record port. It is built flat in IHP SG13G2 with
a 67-pad ring, eight two-port SRAMs and a 135 MHz core clock.

![placed layout](doc/llucmajor_trg_layout.png)

The specification is `doc/plan.rst`, what the board sees at the pins and
registers is `doc/interface.rst`, and the review of the plan is
`doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

Not signed off. Figures below come from commit STATUS_COMMIT unless a row
names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, func | WNS >= 0 | +0.537 ns placed, ideal clocks | runs/001 |
| setup and hold, all modes and corners with OCV | met | not yet routed | |
| core clock insertion from the pad | 3.5 ns | no clock tree yet | |
| skew over flops and SRAM clock pins | 0.6 ns | no clock tree yet | |
| hold buffers | under 8% of cell area | no hold repair yet | |
| static IR drop | 3% per rail | not run | |
| DRC and LVS with seal ring and fill | clean | no GDS yet | |
| throughput (`ops_per_frame`) | at least 27 | 27.00 | bench, test=workload |
| trigger latency (`trigger_cycles`) | at most 22 | 17.16 | bench, test=workload |
| logic cells | about 31,000 | 57,342 (71,698 in all) | runs/001 |

What is closed and what is open is listed in `signoff/pending` (items of the
sign-off command) and below.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global and detailed placement with its checks, the equivalence of the
placed netlist with the RTL, the sign-off command's early check on the placed
DEF, and the floorplan and scan check. Other targets: `make bench`, `make
place`, `make model` (the two protocol models, outside CI), and `make
signoff`.

The tools that the project needs, beyond the IHP SG13G2 kit and
OpenROAD-flow-scripts, are the installed sign-off command `signoff`, Verilator,
KLayout, OpenROAD and the synthesis, layout, simulation and equivalence
programs named in `tools/README.rst`. Everything that names those four
programs lives in `tools/`.
