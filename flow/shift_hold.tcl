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
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Tester inputs
# Sign-off read the hold of the pads' inputs into the pixel tree and the chain heads up to
# 0.11 ns worse on the routed layout than this estimate did, so this session moves their
# earliest change 0.15 ns ahead of the clock and the repair keeps that much more on them.
set_input_delay -clock core_clk -min -0.15 [get_ports {pix_data[*] pix_frame ring_din ring_latch scan_en}]
estimate_parasitics -placement
report_worst_slack -min -digits 3

# Reset nets
# In this mode rst_n reaches every reset pin through the synchronizer bypasses, while in the
# working mode the nets from the pad carry the release to the synchronizers within one core
# period, and each domain's own reset tree must meet recovery from its synchronizer. Delay
# for removal therefore goes on a chain of its own ahead of each synchronizer and each bypass
# input, sized to that branch, and neither the shared nets nor the domain trees get any.
proc reset_nets {} {
  set nets {}
  set queue [list [[[[ord::get_db_block] findInst pad_rst_n] findITerm p2c] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|and)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

set reset_net_names {}
set branches {}
foreach synchronizer {u_core_sync u_pix_sync u_ring_sync} {
  lappend branches [lmap pin [get_pins u_core.u_resets.$synchronizer.stages*/RESET_B] {get_full_name $pin}]
}
foreach net [reset_nets] {
  lappend reset_net_names [$net getName]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![regexp {^sg13g2_(buf|dlygate|and)} [$master getName]]} {
      lappend branches [list [$iterm getName]]
    }
  }
}
set_dont_touch [get_nets $reset_net_names]

# Removal on the reset branches
# Each branch is held to 0.15 ns more than hold repair, to cover the change from the estimate
# to the routed layout at either corner.
set removal_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.15}]
set removal_cells 0
foreach branch $branches {
  set pins [get_pins $branch]
  for {set pass 0} {$pass < 10} {incr pass} {
    set slack [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    if {$slack >= $removal_margin} {
      break
    }

    # The two stages of a synchronizer can hang on different nets of the reset tree, so each
    # net of the branch gets a delay cell of its own.
    set pins_by_net [dict create]
    foreach pin $pins {
      dict lappend pins_by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net_name net_pins} $pins_by_net {
      set net [get_nets $net_name]
      unset_dont_touch $net
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $net_pins \
        -buffer_name removal_delay -net_name removal_delay
      set_dont_touch [list $net [get_nets -of_objects [lindex $net_pins 0]]]
      incr removal_cells
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "Removal: %.3f ns after %d delay cells ahead of %s" $slack $pass [lindex $branch 0]]
}
puts "Removal: $removal_cells delay cells ahead of the reset branches"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
unset_dont_touch [get_nets -of_objects [get_pins [join $branches]]]
unset_dont_touch [get_nets $reset_net_names]

# Delay cells on the reset nets stay as built. In an earlier layout the working-mode repair
# after the tree turned two of them into buf_1, which took 0.4 ns of removal from the core
# synchronizer, because rst_n has no hold check in that mode.
set kept_cells 0
foreach net [reset_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept_cells
    }
  }
}
puts "Removal: $kept_cells delay cells on the reset nets kept"
report_checks -path_group asynchronous -path_delay min -corner fast -format end -group_path_count 5
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# Release bound of the working mode
# The working mode is loaded in place of this one, and the stage stops if the delay above has
# pushed any path from rst_n past its bound at the slow corner.
set_mode func
read_sdc $::env(LAYOUT_SDC)
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
estimate_parasitics -placement
report_checks -from [get_ports rst_n] -path_delay max -format end -group_path_count 12
set release_paths [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100]
set release_slack [tcl::mathfunc::min {*}[lmap path $release_paths {get_property $path slack}]]
puts [format "Release: worst slack from rst_n %.3f ns" $release_slack]
if {$release_slack < 0} {
  error "removal delay on the reset nets breaks the release bound of the working mode"
}

write_db $::env(RESULTS_DIR)/4_cts.odb
