# Llucmajor-TRG chip, flat with its pad ring
include = "signoff/llucmajor_trg.limits.toml"
design = "design.json"

# the flow's work folder, so that a layout built elsewhere can be judged with -D layout=...
[vars]
layout = "build/flow"

# The kit's extra DRC rules run too, beside its main and density rules, on every run but a
# release (the command leaves them out at a release of over 10,000 cells). They run on one
# core and take over an hour at this size.
[decks]
extra_rules = true

[files]
synth = "$layout/results/ihp-sg13g2/llucmajor_trg/base/1_2_yosys.v"
def = "$layout/results/ihp-sg13g2/llucmajor_trg/base/6_final.def"
odb = "$layout/final/llucmajor_trg.odb"
gds = "$layout/final/llucmajor_trg.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/llucmajor_trg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llucmajor_trg_shift.sdc"]

# corners, with the pad library at matching core supplies
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["sim/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["sim/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# output pads
[[timing.macro_pin]]
name = ["pad_rec_*/pad", "pad_ring_dout/pad"]
reason = "The board load of 10 pF lies above the output pads' Liberty capacitance limits (2.1 pF for IOPadOut16mA and 0.66 pF for IOPadOut4mA at the slow corner), while their delay tables reach 15 pF and 10 pF."

# pixel FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel.u_fifo.write_gray", "u_core.u_pixel.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel.u_fifo.g_word*"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel.overflow"]
reason = "sticky FIFO overflow flag into the STATUS register"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel.u_fifo.write_running", "u_core.u_resets.pix_running"]
reason = "pixel-domain flags that rise once the pixel reset ends, sampled in the core to restart the FIFO read side and to drop columns up to the next marker"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request_toggle", "u_core.u_ring.response_toggle"]
reason = "request and response toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.request_write", "u_core.u_ring.request_address", "u_core.u_ring.request_data", "u_core.u_ring.response_write", "u_core.u_ring.response_address", "u_core.u_ring.response_data"]
reason = "request and response words, held from one latch to the next and read after the other side's toggle has passed its synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset from the board, asserted at once and released by a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_ring.u_registers.core_reset_bit", "u_core.u_ring.u_registers.link_reset_bit"]
reason = "the core soft reset and the pixel link reset, written in the core, into the pixel reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass rst_n straight to every register, and the tester drives it against the test clock"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["pix_data[0]", "pix_data[1]", "pix_data[2]", "pix_data[3]", "pix_data[4]", "pix_data[5]", "pix_data[6]", "pix_data[7]"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and the eight chains are stitched after the first placement"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock tree to another, open while the earlier tree's clock is low, so the later flip-flop takes the bit half a cycle late and shifting holds under skew"

# faults that the bench must catch, each found by a case written for it
[[fault]]
name = "records_dropped_limit"
patch = "tests/cases/faults/records_dropped_limit.patch"
fails = "bench:run/test=overload,seed=3"

[[fault]]
name = "record_root_bit"
patch = "tests/cases/faults/record_root_bit.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "link_reset_clears_slots"
patch = "tests/cases/faults/link_reset_clears_slots.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "link_reset_loses_label"
patch = "tests/cases/faults/link_reset_loses_label.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "control_bits_in_test_mode"
patch = "tests/cases/faults/control_bits_in_test_mode.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "request_bit_taken_as_write"
patch = "tests/cases/faults/request_bit_taken_as_write.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "triggers_counted_while_disabled"
patch = "tests/cases/faults/triggers_counted_while_disabled.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "link_reset_clears_overflow_flag"
patch = "tests/cases/faults/link_reset_clears_overflow_flag.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "runs_counts_dropped_runs"
patch = "tests/cases/faults/runs_counts_dropped_runs.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "fourth_run_takes_later_runs"
patch = "tests/cases/faults/fourth_run_takes_later_runs.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "seven_waiting_pulses"
patch = "tests/cases/faults/seven_waiting_pulses.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "output_disable_holds_queue"
patch = "tests/cases/faults/output_disable_holds_queue.patch"
fails = "bench:run/test=directed"
