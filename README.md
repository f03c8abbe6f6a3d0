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
`doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

**Not signed off.** The RTL is frozen at commit 04debc9. The figures below
come from the second whole sign-off run (`runs/008_first_signoff.rst`) on the
layout built from commit ea41fe5, and from `make own-checks` on that run.

| target | limit | measured | state |
|---|---|---|---|
| setup, every mode and corner, 5% OCV | >= 0 | -0.190 ns, func slow (frame-store read into the root look-up); fast and shift met | open |
| hold, every mode and corner | >= 0 | +0.117 ns worst; shift-mode removal at the fast corner -0.015 ns | open |
| core clock insertion from the pad | 3.5 ns | 2.335 ns slow, 1.022 ns fast | met |
| skew over flops and SRAM clock pins, SRAM internal delay counted | 0.6 ns | 0.505 ns slow, 0.238 ns fast | met |
| hold buffers | under 8% of cell area | 0.71% | met |
| static IR drop, each rail | 3% | 0.27% VDD, 0.22% VSS | met |
| supply grid and pads within the LEF's DC current limits | within | worst Metal1 rail at 27% of its limit; the kit gives its pads none | met |
| DRC with seal ring and fill | clean | cells and routing clean; fill faults only (see `signoff/pending`) | open |
| LVS | clean | fill touching the I/O cells' Metal1 (see `signoff/pending`) | open |
| throughput (`ops_per_frame`) | at least 27 | 27.00 | met |
| trigger latency (`trigger_cycles`) | at most 22 | 16.82 | met |
| coverage of lines and branches | 90% | 100% and 100% | met |
| mutants caught | 85% and 70% | 93% (28 of 30) and 75% (15 of 20) | met |
| logic cells | about 31,000 | 71,529 synthesized in all; the estimate left out the label table's look-ups | estimate corrected |

The table of clock arrival at every SRAM pin and flop group is in
`runs/008_first_signoff.rst`. Every item of the sign-off command that is not
met stands in `signoff/pending` with its figure; the routing item there is a
limit that counts the chip's bond pads as signal wiring.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global and detailed placement with its checks, the equivalence of the
placed netlist with the RTL, the sign-off command's early check on the placed
DEF, and the floorplan and scan check, and prints a count of the steps. Other
targets: `make bench`, `make place`, `make gds`, `make views` (GDS, LEF,
Liberty at each corner, netlist, SPEF, SDC), `make signoff` (everything from a
clean checkout to GDS, then the sign-off command and the own checks),
`make own-checks` and `make model` (the two protocol models, outside CI).

The tools that the project needs, beyond the IHP SG13G2 kit and
OpenROAD-flow-scripts, are the installed sign-off command `signoff`, Verilator,
KLayout, OpenROAD and the synthesis, layout, simulation and equivalence
programs named in `tools/README.rst`. Everything that names those four
programs lives in `tools/`.
