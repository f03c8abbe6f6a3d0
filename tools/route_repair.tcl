# Repair on extracted wires after detailed routing

# This extraction is nominal, while sign-off's slow corner has 1.12 times its capacitance,
# which read the hundred worst paths of earlier layouts 0.35 to 0.44 ns better here. In run
# 043 a layout that this repair had brought to +0.50 ns here read +0.06 ns at sign-off, its
# worst path a frame-store read with 0.16 pF on the SRAM's output register, so the repair
# aims 0.6 ns past zero; that layout then read +0.16 ns. Clock branches stay as built, as in
# the earlier repairs, and hold keeps the flow's 0.1 ns. Up to three rounds: in run 043 the
# first round of another layout ended at +0.09 ns here, -0.30 ns at sign-off, and its second
# reached +0.57 ns here. An earlier layout's second round stopped the tool with an internal
# error in its slew repair, whose log lines are kept beside this script; the slew repair
# after global routing now leaves that round little to do.
repair_routed_timing -rounds 3 -setup_margin 0.6 -hold_margin 0.1 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -repair_args {-skip_last_gasp}

# Hold in the shift mode on the routed wires
# The shift-mode hold repair after the clock tree works on estimates, and the working-mode
# repairs after it do not see this mode. In run 043 the tester input pix_data[1], whose buffer
# that repair had sized down to drive 1.5 mm to the pixel registers, missed hold by 0.28 ns at
# the sign-off command's fast corner, with five more such ends. The working mode's constraints
# are dropped here; the database keeps no constraints, and the later stages read their own.
# The tester inputs get the same 0.15 ns of extra margin as in that repair.
set_mode shift
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_input_delay -clock core_clk -min -0.15 [get_ports {pix_data[*] pix_frame ring_din ring_latch scan_en}]
repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 0.1 -skip_design \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -min -digits 3
