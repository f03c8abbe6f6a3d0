# Scan chains from the pix_data[7:0] pads to the scan multiplexers of rec_data[7:0]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Root of a flip-flop's clock tree: the clock is traced back through buffers, inverters and
# clock gates to the first cell that is none of these (clock mux, divider or pad).
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# First stage of a synchronizer: its data comes, through buffers at most, from a flip-flop of
# another tree.
proc first_sync_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set source [[$net getFirstOutput] getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match "sg13g2_sdfrbp*" $master]} {
      return [expr {[clock_root [$source findITerm CLK]] ne $root}]
    } else {
      return 0
    }
  }
  return 0
}

# First stage of a reset synchronizer: its D is tied high, and its Q goes, through buffers at
# most, to the D of a flip-flop of the same tree, the second stage.
proc first_reset_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" ||
      [[[[$net getFirstOutput] getInst] getMaster] getName] ne "sg13g2_tiehi"} {
    return 0
  }
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend nets [[$sink findITerm X] getNet]
      } elseif {[string match "sg13g2_sdfrbp*" $master] && [[$iterm getMTerm] getName] eq "D" &&
                [clock_root [$sink findITerm CLK]] eq $root} {
        return 1
      }
    }
  }
  return 0
}

# A chain must not pass from a synchronizer's first stage to anything but its second stage:
# not to a lockup latch, a chain's next tree or the scan-out multiplexer.
proc sync_stage {inst root} {
  return [expr {[first_sync_stage $inst $root] || [first_reset_stage $inst $root]}]
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# Flip-flops by tree
set trees [dict create]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
    dict lappend trees [clock_root [$inst findITerm CLK]] $inst
  }
}

# Order by tree, then by location
# The trees follow each other from the largest down, so that few chains cross from one tree to
# another, and within a tree the flip-flops go back and forth in bands of 40 rows.
set band [expr {40 * 3.78 * $dbu}]
set order {}
set tree_of [dict create]
set sizes {}
dict for {root flops} $trees {
  lappend sizes [list [llength $flops] $root]
}
foreach size_root [lsort -integer -decreasing -index 0 $sizes] {
  set root [lindex $size_root 1]
  set keyed {}
  foreach inst [dict get $trees $root] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
    dict set tree_of $inst $root
  }
  set tree_order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend tree_order [lindex $item 2]
  }
  # The last flip-flop of a tree is followed by a lockup latch or a chain's end.
  set count [llength $tree_order]
  if {$count > 1 && [sync_stage [lindex $tree_order end] $root]} {
    set tree_order [linsert [lrange $tree_order 0 end-1] end-1 [lindex $tree_order end]]
  }
  lappend order {*}$tree_order
}

# Chain heads
# Each chain starts on a flip-flop of the pixel tree, so that the path from its pix_data pad
# is timed against pix_clk like the pixel port itself, and not as a crossing into the core.
# A lockup latch follows each head, so no head is a synchronizer's first stage.
set heads {}
foreach inst $order {
  set root [dict get $tree_of $inst]
  if {[llength $heads] < $chain_count && [string match "*u_pix_clock_mux*" $root] && ![sync_stage $inst $root]} {
    lappend heads $inst
  }
}
if {[llength $heads] != $chain_count} {
  error "the pixel tree has fewer than $chain_count flip-flops"
}
foreach inst $heads {
  set at [lsearch -exact $order $inst]
  set order [lreplace $order $at $at]
}

# Eight runs of nearly equal length; no run ends on a synchronizer's first stage.
set total [llength $order]
set cuts {0}
for {set i 1} {$i <= $chain_count} {incr i} {
  set end [expr {($total * $i) / $chain_count}]
  set last [lindex $order [expr {$end - 1}]]
  if {[sync_stage $last [dict get $tree_of $last]]} {
    set before [lindex $order [expr {$end - 2}]]
    lset order [expr {$end - 2}] $last
    lset order [expr {$end - 1}] $before
  }
  lappend cuts $end
}

# Stitching
# A chain that goes on into another tree gets a lockup latch after the last flip-flop of the
# first tree, open while that flip-flop's clock is low.
set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [[[$block findInst pad_pix_data_$chain] findITerm p2c] getNet]
  if {$head eq "NULL"} {
    error "pad_pix_data_$chain drives no net"
  }

  set previous_net $head
  set previous_inst ""
  set members [concat [list [lindex $heads $chain]] \
    [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]]
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $tree_of $previous_inst] ne [dict get $tree_of $inst]} {
      set name "scan_lockup_$lockup_count"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      set reset_net [odb::dbNet_create $block "${name}_reset_b"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr lockup_count
    }
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous_net
    set previous_net [output_net $inst]
    set previous_inst $inst
  }

  # The chain's end takes the scan multiplexer's input from its tie cell.
  set mux ""
  foreach inst [$block getInsts] {
    if {[regexp "(^|\[./\])u_scan_mux_$chain\(\[./\]|\$)" [$inst getName]] && [string match "sg13g2_mux*" [[$inst getMaster] getName]]} {
      set mux $inst
    }
  }
  if {$mux eq ""} {
    error "u_scan_mux_$chain not found"
  }
  set tied 0
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $previous_net
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
      incr tied
    }
  }
  if {$tied != 1} {
    error "u_scan_mux_$chain has $tied tied inputs, not one"
  }
}

# Supplies of the lockup latches and their tie cells
global_connect

set total [expr {$total + $chain_count}]
puts "Scan: $total flip-flops in $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}], [dict size $trees] clock trees, $lockup_count lockup latches"
