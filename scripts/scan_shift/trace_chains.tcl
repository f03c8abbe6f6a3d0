# Scan chains of a netlist, traced from each scan input pad

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(SCAN_TOP)

set block [ord::get_db_block]
set chain_count 8
set faults 0

# A chain passes buffers, inverters and delay cells, whose single output follows their single input.
proc follows_input {master} {
  regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]
}

proc inverts {master} {
  regexp {^sg13g2_(inv|clkinv)} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan inputs reachable from a net: a scan flip-flop's SCD, a lockup latch's D, or the scan-out
# multiplexer's A1, each with the number of inversions on the way.
proc scan_loads {net parity mux} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $mux && $pin eq "A1"} {
      lappend found [list end $inst $parity]
    } elseif {$pin eq "SCD" && [string match "sg13g2_sdf*" [$master getName]]} {
      lappend found [list flop $inst $parity]
    } elseif {$pin eq "D" && [string match "sg13g2_dl*" [$master getName]]} {
      lappend found [list latch $inst $parity]
    } elseif {[follows_input $master] && [output_net $inst] ne "NULL"} {
      lappend found {*}[scan_loads [output_net $inst] [expr {$parity ^ [inverts $master]}] $mux]
    }
  }
  return $found
}

# Chains
set chains {}
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "pix_data\[$chain\]"]
  set mux ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_scan_mux_$chain\[./\]" [$inst getName]] && [string match "sg13g2_mux2*" [[$inst getMaster] getName]]} {
      set mux $inst
    }
  }
  if {$port eq "NULL" || $mux eq ""} {
    puts "SCAN FAIL: chain $chain has no port pix_data\[$chain\] or no multiplexer u_scan_mux_$chain"
    incr faults
    continue
  }

  # The input pad behind the port, beside its bond pad
  set net "NULL"
  if {[$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[output_net [$iterm getInst]] ne "NULL"} {
        set net [output_net [$iterm getInst]]
      }
    }
  }
  if {$net eq "NULL"} {
    puts "SCAN FAIL: chain $chain has no pad behind pix_data\[$chain\]"
    incr faults
    continue
  }
  set kind ""
  set parity 0
  set length 0
  set latches 0
  set visited [dict create]
  set order {}
  while {1} {
    set loads [scan_loads $net $parity $mux]
    if {[llength $loads] != 1} {
      puts "SCAN FAIL: chain $chain splits or stops after $length flip-flops at net [$net getName] ([llength $loads] scan loads)"
      incr faults
      break
    }
    lassign [lindex $loads 0] kind inst parity
    if {$kind eq "end"} {
      break
    }
    if {[dict exists $visited $inst]} {
      puts "SCAN FAIL: chain $chain loops back to [$inst getName]"
      incr faults
      break
    }
    dict set visited $inst 1
    if {$kind eq "flop"} {
      incr length
      lappend order [$inst getName]
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [[$inst findITerm Q_N] getNet]
        set parity [expr {!$parity}]
      }
    } else {
      incr latches
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      puts "SCAN FAIL: chain $chain stops at the unconnected output of [$inst getName]"
      incr faults
      break
    }
  }
  if {$kind ne "end"} {
    continue
  }
  if {$length == 0} {
    puts "SCAN FAIL: chain $chain holds no flip-flop"
    incr faults
  }
  puts [format "chain %d  %5d flip-flops  %d lockup latches  %s" $chain $length $latches [expr {$parity ? "inverting" : "in phase"}]]
  lappend chains [list $length $parity]
  lappend orders $order
}

if {$faults > 0} {
  exit 1
}

# Lengths and phases for the testbench
set stream [open $::env(SCAN_OUT)/scan_chains.svh w]
puts $stream "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join [lmap item $chains {lindex $item 0}] {, }]};"
puts $stream "localparam bit CHAIN_INVERTED \[$chain_count\] = '{[join [lmap item $chains {lindex $item 1}] {, }]};"
close $stream

# The flip-flops of each chain in shift order, from the scan input on: chain, position from 1,
# instance (for the report of a capture's unknown bits)
set stream [open $::env(SCAN_OUT)/scan_order.txt w]
for {set chain 0} {$chain < [llength $orders]} {incr chain} {
  set position 0
  foreach name [lindex $orders $chain] {
    incr position
    puts $stream "$chain $position $name"
  }
}
close $stream

# SRAM models
# Shifting drives the SRAMs with random accesses, on which their simulation models stop, and no
# chain reads them. So each SRAM gets an empty model, made from its LEF pins.
set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
}
set stream [open $::env(SCAN_OUT)/macros.v w]
dict for {name master} $masters {
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$mterm getName] -> base index
    set top [expr {$index eq "" ? -1 : $index}]
    if {[dict exists $ports $base]} {
      set top [expr {max($top, [lindex [dict get $ports $base] 1])}]
    }
    dict set ports $base [list [string tolower [$mterm getIoType]] $top]
  }
  puts $stream "module $name ([join [dict keys $ports] {, }]);"
  dict for {base port} $ports {
    lassign $port direction top
    puts $stream "  $direction [expr {$top < 0 ? "" : "\[$top:0\] "}]$base;"
  }
  puts $stream "endmodule"
}
close $stream
