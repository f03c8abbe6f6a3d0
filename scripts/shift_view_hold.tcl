# Scan shift timing from the delivered views alone, at one corner: the final netlist, its SPEF
# and the delivered shift-mode constraints, read into a fresh session with no variable set

foreach lib $::env(SHIFT_VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SHIFT_VIEW_NETLIST)
link_design llucmajor_trg
read_spef $::env(SHIFT_VIEW_SPEF)
read_sdc $::env(SHIFT_VIEW_SDC)

set clock [get_clocks core_clk]
puts "shift view: core_clk propagated [get_property $clock is_propagated]"
puts [format "shift view: worst hold slack %.3f ns" [sta::worst_slack -min]]
puts [format "shift view: worst setup slack %.3f ns" [sta::worst_slack -max]]
report_checks -path_delay min -format full_clock_expanded -digits 3
