# Llucmajor-TRG scan test mode

# test clock
# The test-mode clock muxes hand core_clk to the pixel and ring domains, so
# core_clk is the only clock here. The pixel and ring clock pads then drive
# nothing that is timed.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The flow reads this file a second time once the clock tree is built, when
# create_clock would otherwise leave the clock ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# test_mode selects the test clock, the reset bypass and the scan outputs.
# scan_en stays free so that shift and capture are both timed in this mode.
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05


# tester ports
# The reset synchronizers pass rst_n straight to the registers in test mode,
# so the tester drives it like any other input. rec_clk is compared like any
# other output, because its divider register sits on a scan chain.
set test_clock {-clock core_clk}
set test_inputs [get_ports {pix_data[*] pix_frame ring_din ring_latch scan_en rst_n}]
set test_outputs [get_ports {rec_clk rec_data[*] rec_valid rec_trigger ring_dout}]
set_input_delay {*}$test_clock -max 10.0 $test_inputs
set_input_delay {*}$test_clock -min 0.0 $test_inputs
set_output_delay {*}$test_clock -max 10.0 $test_outputs
set_output_delay {*}$test_clock -min 0.0 $test_outputs
