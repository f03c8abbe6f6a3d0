# Hold repair in the shift mode

# The test clock muxes put the pixel and ring registers on core_clk, so capture and shift
# paths between those trees and the core's have hold checks only in this mode.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min -digits 3

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# Removal on the reset pins
# rst_n reaches every reset pin straight through the bypass in this mode, and hold repair
# leaves these pins near its own margin. They are held to 0.15 ns more, to cover the change
# from the estimate to the routed layout at the fast corner. Pins that still fall short get a
# delay cell ahead of them, one per driving net.
set removal_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.15}]
set removal_cells 0
for {set pass 0} {$pass < 6} {incr pass} {
  set short_pins [dict create]
  foreach pin [all_registers -async_pins] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $removal_margin} {
      dict lappend short_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $short_pins] == 0} {
    break
  }
  dict for {net pins} $short_pins {
    puts [format "Removal: delay cell on %s ahead of %d reset pins" $net [llength $pins]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
      -buffer_name removal_delay -net_name removal_delay
    incr removal_cells
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Removal: $removal_cells delay cells ahead of reset pins"

# Delay cells on the reset tree stay as built. In the last layout the working-mode repair
# after the tree turned two of them into buf_1, which took 0.4 ns of removal from the core
# synchronizer, because rst_n has no hold check in that mode.
set kept_cells 0
set queue [list [[[[ord::get_db_block] findInst pad_rst_n] findITerm p2c] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} $master]} {
      continue
    }
    if {[string match sg13g2_dlygate* $master]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept_cells
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend queue $output
    }
  }
}
puts "Removal: $kept_cells delay cells on the reset tree kept"
report_checks -path_group asynchronous -path_delay min -corner fast -format end -group_path_count 5
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $::env(RESULTS_DIR)/4_cts.odb
