# Placed llucmajor_trg against its floorplan and scan targets

set faults 0

proc fail {message} {
  global faults
  puts "FLOORPLAN FAIL: $message"
  incr faults
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

# Flow settings
foreach name {CHECK_CONFIG CHECK_DEF CHECK_FLOORPLAN_DEF CHECK_LEFS} {
  if {![info exists ::env($name)]} {
    puts "FLOORPLAN FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_CONFIG) $::env(CHECK_DEF) $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    puts "FLOORPLAN FAIL: $file cannot be read"
    exit 1
  }
}

set stream [open $::env(CHECK_CONFIG)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set settings [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
set needed {FLOORPLAN_UTILIZATION MACRO_PLACE_HALO MACRO_CHANNEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  IO_WEST_PINS IO_NORTH_PINS IO_SOUTH_PINS IO_EAST_PINS POST_FLOORPLAN_TCL POST_GLOBAL_PLACE_TCL MAKE_TRACKS}
foreach name $needed {
  if {![dict exists $settings $name]} {
    puts "FLOORPLAN FAIL: $::env(CHECK_CONFIG) sets no $name"
    exit 1
  }
}

# Design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Routing layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
require {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} "signals must route up to Metal5, not [dict get $settings MAX_ROUTING_LAYER]"
require {[dict get $settings MIN_ROUTING_LAYER] in $signal_layers} "lowest signal layer [dict get $settings MIN_ROUTING_LAYER] is not one of $signal_layers"
foreach layer_name $signal_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    fail "$layer_name has no routing tracks"
    continue
  }
  set x_grid [$grid getGridX]
  set y_grid [$grid getGridY]
  require {[lindex $x_grid 1] - [lindex $x_grid 0] == round(0.48 * $dbu)} "$layer_name tracks are not on the 0.48 um site pitch"
  require {[lindex $y_grid 1] - [lindex $y_grid 0] == round(0.42 * $dbu)} "$layer_name tracks are not on the 0.42 um row track pitch"
}

# Utilization at the start, in the floorplan DEF after scan replacement
set stream [open $::env(CHECK_FLOORPLAN_DEF)]
set in_components 0
set component_count 0
set cell_area 0.0
set macro_area 0.0
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    incr component_count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "floorplan cell $master_name has no LEF view"
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $stream
if {$component_count == 0} {
  puts "FLOORPLAN FAIL: $::env(CHECK_FLOORPLAN_DEF) has no components"
  exit 1
}

# Flip-flops and latches of the placed design
set flops 0
set scan_flops 0
set latches 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "sg13g2_dfrbp*" $name]} {
    incr flops
  } elseif {[string match "sg13g2_sdfrbp*" $name]} {
    incr scan_flops
  } elseif {$name eq "sg13g2_dllrq_1"} {
    incr latches
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
puts [format "Utilization at the start: %.1f%% (target %s%%), core %.1f x %.1f um, die %.1f x %.1f um" \
  $utilization $target [microns [$core dx]] [microns [$core dy]] [microns [$die dx]] [microns [$die dy]]]
require {abs($utilization - $target) <= 2.0} [format "utilization at the start is %.1f%%, not %s%% within 2 points" $utilization $target]
require {abs([$core dx] - [$core dy]) <= 4 * $dbu} "the core is not square"

# SRAMs: orientation, pins towards the channel, halos and channels
# Each SRAM's signal pins lie on one edge. The upper SRAM of a pair must face them down and the
# lower one up, across a channel of MACRO_CHANNEL um.
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set channel [dict get $settings MACRO_CHANNEL]
require {$channel >= 150 && $channel <= 200} "MACRO_CHANNEL $channel is outside 150 to 200 um"
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_core[./]([a-z]+[0-9])[./](.*[./])?u_macro$} [$inst getName] -> name]} {
    dict set srams $name $inst
  }
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "down" : "up"}]
}

set pairs {fs0 fs1 pt0 pt1 rc0 rc2 rc1 rc3}
foreach {upper lower} $pairs {
  foreach name [list $upper $lower] {
    if {![dict exists $srams $name]} {
      fail "SRAM $name is missing"
    }
  }
  if {![dict exists $srams $upper] || ![dict exists $srams $lower]} {
    continue
  }
  set upper_inst [dict get $srams $upper]
  set lower_inst [dict get $srams $lower]
  require {[$upper_inst getOrient] eq "R0"} "$upper is [$upper_inst getOrient], not R0"
  require {[$lower_inst getOrient] eq "MX"} "$lower is [$lower_inst getOrient], not MX"
  require {[pin_side $upper_inst] eq "down"} "$upper faces its pins away from the channel"
  require {[pin_side $lower_inst] eq "up"} "$lower faces its pins away from the channel"
  set gap [microns [expr {[[$upper_inst getBBox] yMin] - [[$lower_inst getBBox] yMax]}]]
  require {abs($gap - $channel) <= 1.0} [format "channel between %s and %s is %.1f um, not %s" $upper $lower $gap $channel]
}

set keepouts {}
dict for {name inst} $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
    continue
  }
  require {[$halo xMin] >= $halo_x * $dbu && [$halo yMin] >= $halo_y * $dbu && [$halo xMax] >= $halo_x * $dbu && [$halo yMax] >= $halo_y * $dbu} "$name halo is under $halo_x by $halo_y um"
  require {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is not fixed"
  set box [$inst getBBox]
  lappend keepouts $name [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} {
        fail "[$inst getName] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
require {$intruders == 0} "$intruders cells lie in SRAM halos"

# Pads: sides, order, corners and fillers between supply pads
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set pad_count 0
foreach {side variable} {west IO_WEST_PINS north IO_NORTH_PINS south IO_SOUTH_PINS east IO_EAST_PINS} {
  set previous ""
  foreach name [dict get $settings $variable] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "pad $name is missing"
      continue
    }
    incr pad_count
    set box [$inst getBBox]
    switch $side {
      west {set on_side [expr {[$box xMax] <= $core_x0}]; set along [$box yMin]}
      east {set on_side [expr {[$box xMin] >= $core_x1}]; set along [$box yMin]}
      south {set on_side [expr {[$box yMax] <= $core_y0}]; set along [$box xMin]}
      north {set on_side [expr {[$box yMin] >= $core_y1}]; set along [$box xMin]}
    }
    require {$on_side} "pad $name is not on the $side side"
    set supply [regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]]
    if {$previous ne ""} {
      lassign $previous previous_name previous_along previous_end previous_supply
      require {$along > $previous_along} "pad $name is out of order on the $side side"
      if {$previous_supply && $supply} {
        require {$along - $previous_end >= $dbu} "supply pads $previous_name and $name abut with no filler"
      }
    }
    set end [expr {$side in {west east} ? [$box yMax] : [$box xMax]}]
    set previous [list $name $along $end $supply]
  }
}
set placed_pads 0
set corners 0
set fillers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "sg13g2_IOPad*" $name]} {
    incr placed_pads
  } elseif {$name eq "sg13g2_Corner"} {
    incr corners
  } elseif {[string match "sg13g2_Filler*" $name]} {
    incr fillers
  }
}
puts "Pads: $placed_pads placed, $pad_count in the pad order, $corners corners, $fillers fillers"
require {$placed_pads == 67 && $pad_count == 67} "the ring holds $placed_pads pads and the order $pad_count, not 67"
require {$corners == 4} "the ring has $corners corners, not 4"
require {$fillers > 0} "the ring has no I/O fillers"

# Scan
# Every flip-flop is a scan flip-flop, and eight chains run from the pix_data[7:0] pads to the
# scan multiplexers, balanced, with no chain ending on a synchronizer's first stage.
require {$flops == 0} "$flops flip-flops are not scan flip-flops"
require {$scan_flops > 0} "the design has no scan flip-flops"

proc passes_through {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]
}

# Loads of a net, seen through the buffers and inverters that repair put in
proc loads {net} {
  set result {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend result $iterm
      }
    }
  }
  return $result
}

proc driver {net} {
  while {$net ne "NULL"} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    if {![passes_through $inst]} {
      return $inst
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "" || [[$source getMaster] getName] ne "sg13g2_slgcp_1"} {
      return [expr {$source eq "" ? [$net getName] : [$source getName]}]
    }
    set net [[$source findITerm CLK] getNet]
  }
  return ""
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst pad_pix_data_$chain]
  if {$pad eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
    fail "chain $chain has no head at pad_pix_data_$chain"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended && $length <= $scan_flops} {
    set next ""
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_sdfrbp*" $master] && $pin eq "SCD"} {
        set next $inst
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        set next $inst
      } elseif {[regexp "(^|\[./\])u_scan_mux_$chain\(\[./\]|\$)" [$inst getName]] && $pin eq "A1"} {
        set ended 1
      }
    }
    if {$ended} {
      break
    }
    if {$next eq ""} {
      fail "chain $chain stops after $length flip-flops at net [$net getName]"
      break
    }
    if {[string match "sg13g2_sdfrbp*" [[$next getMaster] getName]]} {
      incr length
      set last $next
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$ended} {
    lappend lengths $length
    set source [driver [[$last findITerm D] getNet]]
    if {$source ne "" && [$source findITerm CLK] ne "NULL" && [clock_root $source] ne [clock_root $last]} {
      fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
  }
}
if {[llength $lengths] == 8} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Scan: $scan_flops scan flip-flops, $latches lockup latches, chains of $shortest to $longest"
  require {[tcl::mathop::+ {*}$lengths] == $scan_flops} "the chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flip-flops"
  require {$longest - $shortest <= 1} "chains run from $shortest to $longest flip-flops"
} else {
  fail "[llength $lengths] of 8 chains reach their scan multiplexer"
}

if {$faults > 0} {
  puts "FLOORPLAN FAIL: $faults faults"
  exit 1
}
puts "FLOORPLAN PASS"
