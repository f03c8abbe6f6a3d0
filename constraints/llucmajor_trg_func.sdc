# Llucmajor-TRG functional mode

# core clock
create_clock -name core_clk -period 7.407 [get_ports core_clk]
set_clock_uncertainty -setup 0.222 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# record clock
# The divider register in the output queue drives the rec_clk pad directly, so
# the forwarded clock is defined on the port.
create_generated_clock -name rec_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 [get_ports rec_clk]
set_clock_uncertainty -setup 0.444 [get_clocks rec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rec_clk]

# pixel clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.30 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# The flow reads this file a second time once the clock tree is built, when
# create_clock would otherwise leave every clock ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Scan and test mode stay off in the working mode, which keeps the clock
# muxes on the pixel and ring pads and every clock gate on its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05


# pixel port
# The ports are pads, so every budget counts from the clock's edge at its own pad.
set pixel_inputs [get_ports {pix_data[*] pix_frame}]
set pixel_clock {-clock pix_clk}
set_input_delay {*}$pixel_clock -max 4.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 1.0 $pixel_inputs

# register ring port
set ring_inputs [get_ports {ring_din ring_latch}]
set ring_clock {-clock ring_clk}
set_input_delay {*}$ring_clock -max 45.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 50.0 [get_ports ring_dout]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_dout]

# record port
# The board samples these outputs with the forwarded clock, so they count from
# the rec_clk pad and not from the mean arrival at the core registers.
set record_outputs [get_ports {rec_data[*] rec_valid rec_trigger}]
set_output_delay -clock rec_clk -max 6.0 $record_outputs
set_output_delay -clock rec_clk -min 0.0 $record_outputs

# The record registers load only on the core edge that raises rec_clk, so an
# output has two core periods until the board's next rec_clk edge. The hold
# check stays on the rec_clk edge that the launching core edge raises. The
# testbench's record-port monitor asserts in every run that these outputs
# change only on rising edges of rec_clk.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks rec_clk]
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks rec_clk]

# chip reset
# rst_n is asynchronous and is released by a synchronizer in each domain. Its
# path to the synchronizers is bounded by one core period, so that they all
# see its release within a cycle, and a hold check against an unrelated board
# edge means nothing.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# pixel FIFO
# The write pointer, the FIFO words, the overflow flag and the running flags
# of the pixel domain cross into the core through two-stage synchronizers or
# under a synchronized pointer. One core period keeps each Gray step and each
# word settled before it is sampled, and hold between unrelated clocks has no
# meaning.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# The read pointer crosses back through a two-stage synchronizer, and the soft
# resets reach the pixel reset synchronizer. Both are bounded by one core
# period for the same reason.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# register ring handshake
# The request toggle is synchronized into the core, which then reads the held
# request registers. One core period keeps them settled before the toggle's
# second stage, and hold between unrelated clocks has no meaning.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The response toggle is synchronized into the ring domain, which then loads
# the held response registers. They are bounded by one core period as well.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan lockup latches
# Chains run from the core tree through the pixel tree into the ring tree, and the lockup
# latch that joins the last two is clocked from pix_clk and feeds a ring flip-flop's scan
# input. That is the only path from pix_clk to ring_clk. It is bounded like the other
# crossings, and hold between unrelated clocks has no meaning.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
