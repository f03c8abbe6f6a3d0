# Clock branches placed by hand, then repair on the built tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::leaf_master [$db findMaster sg13g2_buf_4]

estimate_parasitics -placement

# Mean arrival at the flip-flops of core_clk
# The pixel and ring registers are found under core_clk too, through the test clock muxes,
# but take their own clocks in the working mode, so they are left out of the mean.
proc clock_pins {name} {
  return [all_registers -rise_clock [get_clocks $name] -edge_triggered -clock_pins]
}

proc mean_pin_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set local_pins [dict create]
foreach name {pix_clk ring_clk} {
  foreach pin [clock_pins $name] {
    dict set local_pins [get_full_name $pin] 1
  }
}
set core_pins {}
foreach pin [clock_pins core_clk] {
  if {![dict exists $local_pins [get_full_name $pin]]} {
    lappend core_pins $pin
  }
}
set ::flop_arrival [mean_pin_arrival $core_pins]
puts [format "Clock tree: mean arrival at %d flip-flops of core_clk %.3f ns" [llength $core_pins] $::flop_arrival]

# Pixel and ring trees
# Both stay local to their pads and muxes. Buffers ahead of each mux bring their registers
# to the core's mean arrival, so that one table of arrivals from the pads holds for all
# registers. In the working mode these clocks are asynchronous to the core, so the delay
# costs nothing.
foreach {name mux} {pix_clk u_pix_clock_mux ring_clk u_ring_clock_mux} {
  set pins [clock_pins $name]
  set arrival [mean_pin_arrival $pins]
  set added 0
  while {$::flop_arrival - $arrival > 0.08 && $added < 12} {
    set mux_input [get_pins $mux.u_mux/A0]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $mux_input \
      -buffer_name ${name}_delay -net_name ${name}_delay
    incr added
    estimate_parasitics -placement
    set arrival [mean_pin_arrival $pins]
  }
  puts [format "Clock tree: %s with %d buffers ahead of its mux, mean arrival %.3f ns at %d registers" \
    $name $added $arrival [llength $pins]]
}

# Nets of the core_clk tree that carry the clock unchanged, with room for one more load
# The walk stops at clock gates and muxes, whose branches are not free-running.
proc tree_nets {} {
  set block [ord::get_db_block]
  set root [[[$block findInst pad_core_clk] findITerm p2c] getNet]
  set nets {}
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    if {!$inverted && [llength [$net getITerms]] < 8 && ![string match "clock_*" [$net getName]]} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL"} {
          set output [[$iterm getInst] findITerm X]
        }
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
        }
      }
    }
  }
  return $nets
}

proc net_arrival {net} {
  return [get_property [get_pins [[$net getFirstOutput] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Hang the pins $iterms on a new buffer at $location, fed from the tree net within $reach um
# whose arrival brings the pins closest to $target. The best guesses are tried, each timed.
proc hang_on_tree {iterms location target name reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $location x y
  set buffer [odb::dbInst_create $block $::leaf_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  global_connect

  # A net's own arrival, a buffer and the wire to it come ahead of the pins.
  set candidates {}
  foreach net [tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_location $driver] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set guess [expr {[net_arrival $net] + 0.2 + 0.0006 * $distance}]
    lappend candidates [list [expr {abs($guess - $target)}] $net]
  }
  if {[llength $candidates] == 0} {
    error "no clock tree net within $reach um of $name"
  }

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 19] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $iterms] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net]
    }
    [$buffer findITerm A] disconnect
    if {$error < 0.03} {
      break
    }
  }
  [$buffer findITerm A] connect [lindex $best 1]
  estimate_parasitics -placement

  # A branch that still comes early gets buffers ahead of its own.
  set added 0
  while {[mean_arrival $iterms] < $target - 0.06 && $added < 4} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [[$buffer findITerm A] getName]] \
      -buffer_name ${name}_delay -net_name ${name}_delay
    incr added
    estimate_parasitics -placement
  }
  puts [format "Clock tree: %s on %s with %d more buffers, arrival %.3f ns against %.3f" $name \
    [[lindex $best 1] getName] $added [mean_arrival $iterms] $target]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$output getName]]
  return [[$buffer findITerm A] getNet]
}

# SRAM clock pins
# Each SRAM gets its own buffer beside its two clock pins, about 0.5 ns ahead of the
# flip-flops, which leaves its sampling point (0.8 ns behind the pin at the slow corner)
# 0.3 ns after the flip-flops' edge.
set sram_pins [dict create]
foreach {iterm net_name} $::sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_pins {
  set inst [$block findInst $name]
  lassign [iterm_location [lindex $iterms 0]] x0 y0
  lassign [iterm_location [lindex $iterms 1]] x1 y1
  set box [$inst getBBox]
  set side [expr {$y0 < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
  set location [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $side * 25 * $dbu}]]
  regexp {u_core[./]([a-z]+[0-9])} $name -> short
  hang_on_tree $iterms $location [expr {$::flop_arrival - 0.5}] "clock_sram_$short" 1200
}

# Record port leaf
# The rec_clk divider and the registers of rec_data, rec_valid and rec_trigger change on the
# same core edge and the board needs hold between them, so they share one tree net through
# two equal buffers (eight loads a buffer at most). They aim at the flip-flops' mean. Since
# the registers stand together by the pad, the leaf came out within 0.1 ns of its estimate
# against the other flip-flops after routing; when they were spread it came out up to 0.55 ns
# later.
set record_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_output[./](rec_clk_div|rec_data\\?\[\d\\?\]|rec_valid|rec_trigger)\$} [$inst getName]]} {
    lappend record_flops $inst
  }
}
if {[llength $record_flops] != 11} {
  error "found [llength $record_flops] record-port registers, not 11"
}
set record_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $record_flops]
set groups [list [lrange $record_flops 0 5] [lrange $record_flops 6 end]]
set old_nets {}
foreach group $groups {
  foreach inst $group {
    set iterm [$inst findITerm CLK]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
}
set record_net ""
foreach group $groups index {0 1} {
  set sum_x 0
  set sum_y 0
  set iterms {}
  foreach inst $group {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend iterms [$inst findITerm CLK]
  }
  set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  if {$record_net eq ""} {
    set record_net [hang_on_tree $iterms $location $::flop_arrival clock_record_$index 400]
  } else {
    lassign $location x y
    set buffer [odb::dbInst_create $block $::leaf_master clock_record_$index]
    set output [odb::dbNet_create $block clock_record_${index}_net]
    [$buffer findITerm A] connect $record_net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
      $iterm connect $output
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    global_connect
    set_dont_touch [get_cells clock_record_$index]
    set_dont_touch [get_nets clock_record_${index}_net]
  }
}

# The rec_clk pad takes the divider's output through a buffer of its own. The divider also
# drives the output queue's byte select through shared inverters, which put about 0.4 ns
# more ahead of the pad than the record outputs see.
set divider [lindex $record_flops [lsearch -regexp [lmap inst $record_flops {$inst getName}] {rec_clk_div}]]
set pad_input [[$block findInst pad_rec_clk] findITerm c2p]
set pad_driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] rec_clk_pad_driver]
set pad_net [odb::dbNet_create $block rec_clk_pad]
$pad_input disconnect
$pad_input connect $pad_net
[$pad_driver findITerm A] connect [[$divider findITerm Q] getNet]
[$pad_driver findITerm X] connect $pad_net
lassign [$pad_input getAvgXY] found x y
$pad_driver setLocation $x $y
$pad_driver setPlacementStatus PLACED
global_connect
set_dont_touch [get_cells rec_clk_pad_driver]
set_dont_touch [get_nets rec_clk_pad]

# Gated branches
# The tree builder balances the branches behind clock gates against the free-running ones
# only coarsely. In run 045 the output queue's entries 0, 1, 6 and 7 and the record unit's
# survivor and written-record registers came 0.5 to 0.55 ns after the other flip-flops at the
# sign-off command's slow corner, and the skew over flip-flops and SRAM ports was 0.748 ns
# against 0.6. A gate whose flip-flops arrive more than 0.1 ns after the mean of all has its
# clock pin hung on an earlier net of the tree, aimed at its present arrival less the lag.
proc gated_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

estimate_parasitics -placement
set gate_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0 || [llength [get_property [get_pins [$clock_pin getName]] clocks]] == 0} {
    continue
  }
  set lag [expr {[mean_arrival $sinks] - $::flop_arrival}]
  if {$lag <= 0.1} {
    continue
  }
  set target [expr {[get_property [get_pins [$clock_pin getName]] arrival_max_rise] - $lag}]
  lappend old_nets [$clock_pin getNet]
  $clock_pin disconnect
  hang_on_tree [list $clock_pin] [iterm_location $clock_pin] $target "clock_gate_$gate_index" 1200
  estimate_parasitics -placement
  puts [format "Clock tree: %s with %d flip-flops %.3f ns late, now %.3f ns from the mean" [$inst getName] \
    [llength $sinks] $lag [expr {[mean_arrival $sinks] - $::flop_arrival}]]
  incr gate_index
}
puts "Clock tree: $gate_index gated branches hung earlier"

# Buffers left without loads go, and so does each buffer that is left without loads by that,
# up the tree. Run 046 kept one whose only load had been such a buffer.
set queue [lsort -unique $old_nets]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    puts "Clock tree: removed the empty leaf on [$input getName]"
    lappend queue $input
  }
}

detailed_placement

# Repair with the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
