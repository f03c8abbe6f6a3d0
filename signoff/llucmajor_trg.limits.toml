# Llucmajor-TRG track-trigger chip, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

# Signal wiring stays on Metal1 to Metal5 (goals below). The chip's ports are the bond
# pads, which the kit draws on TopMetal2, so no signal bar is set on the layer of ports.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.407

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

[[timing.clock]]
name = "rec_clk*"
modes = ["func"]
period_ns = 14.815
uncertainty_ns = [0.05, 0.444]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift at 25 MHz; the record clock divides it by two
[[timing.clock]]
name = "rec_clk*"
modes = ["shift"]
optional = true
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional ports
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [1.0, 4.0]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 10000

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 50.0]

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# board drive and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_ops_per_frame"
min = 27

[[goal]]
figure = "bench_trigger_cycles"
max = 22

# no signal wire on the top metals
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# outline at RTL freeze: square core at 53% utilization of the frozen cell and SRAM area,
# inside the pad ring
[[goal]]
figure = "die_area_um2"
min = 6600000
max = 6760000
