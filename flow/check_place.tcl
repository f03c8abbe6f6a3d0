# Checks, timing and views of a placed layout database

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] layer_rc.tcl]
file mkdir $::env(CHECK_REPORTS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    puts "CHECK FAIL: constraint matches nothing: $line"
    incr faults
  }
}

# Unconstrained endpoints
# An output port that a clock is defined on (the forwarded rec_clk) is that clock's source,
# not an endpoint that lacks a constraint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set report $::env(CHECK_REPORTS)/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set unconstrained {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_sources} {
    lappend unconstrained $endpoint
  }
}
close $stream
if {[llength $unconstrained] > 0} {
  puts "CHECK FAIL: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  incr faults
}

# SRAM placement
# Each SRAM is fixed inside the core, on the manufacturing grid, and no SRAM or its halo
# overlaps another SRAM.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "CHECK FAIL: $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL: $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "CHECK FAIL: $name is off the manufacturing grid"
    incr faults
  }
  set halo [$inst getHalo]
  foreach other $srams {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set need_x [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set need_y [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
    if {$gap_x < $need_x && $gap_y < $need_y} {
      puts "CHECK FAIL: $name and [$other getName] overlap or reach into each other's halo"
      incr faults
    }
  }
}

# Supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "CHECK FAIL: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "CHECK FAIL: $unconnected supply pins on no net"
  incr faults
}
# Cells after global placement stand off the rails, so only the grid itself is checked then.
set grid_options {}
if {$::env(CHECK_STAGE) eq "global_place"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $::env(CHECK_REPORTS)/grid_$net.rpt} message]} {
    puts "CHECK FAIL: grid of $net: $message"
    incr faults
  }
}

# Slow-corner timing with placement parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 3 > $::env(CHECK_REPORTS)/worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(CHECK_REPORTS)/worst_endpoints.rpt

# Views for equivalence, pictures and the floorplan check
write_def $::env(CHECK_DEF)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(CHECK_NETLIST)

if {$faults > 0} {
  puts "CHECK FAIL: $faults faults in the placed design"
  exit 1
}
puts "CHECK PASS: placed design"
