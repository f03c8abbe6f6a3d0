# Hand-off timing model against the flat layout, at one corner

set corner $::env(VIEWS_CORNER)
set session $::env(VIEWS_SESSION)
set top llucmajor_trg

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# Design
# The model session places the chip's abstract as the one cell of a board netlist with the same
# ports, so that the constraints apply to both sessions unchanged.
if {$session eq "model"} {
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "no LEF describes $top"
  }
  set buses [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> name bit]} {
      dict lappend buses $name [list $direction $bit]
    } else {
      dict lappend buses [$mterm getName] [list $direction {}]
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set direction [lindex $bits 0 0]
    if {[lindex $bits 0 1] eq ""} {
      lappend declarations "  $direction $name;"
    } else {
      set indices [lmap bit $bits {lindex $bit 1}]
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    }
    lappend connections ".$name\($name\)"
  }
  set board $::env(VIEWS_OUT)/board_$corner.v
  set stream [open $board w]
  puts $stream "module board ([join [dict keys $buses] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $top u_chip ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $board
  link_design board
} else {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  read_spef $::env(VIEWS_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The model cannot share the clock path between a record register and the forwarded rec_clk,
# so pessimism removal is turned off in both sessions to compare like with like.
set sta_crpr_enabled 0

# Figures at the ports
# rst_n is left out: its constraint ignores clock latency, which the model's arcs hold inside.
proc port_figures {patterns properties} {
  set rows {}
  foreach port [get_ports $patterns] {
    set values {}
    foreach property $properties {
      lappend values [get_property $port $property]
    }
    lappend rows [list [get_full_name $port] $values]
  }
  set figures {}
  foreach row [lsort -dictionary -index 0 $rows] {
    foreach property $properties value [lindex $row 1] {
      lappend figures [list [lindex $row 0] $property $value]
    }
  }
  return $figures
}

set figures [concat \
  [port_figures {pix_data[*] pix_frame ring_din ring_latch} {slack_max slack_min}] \
  [port_figures {rec_data[*] rec_valid rec_trigger ring_dout} \
    {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min}] \
  [port_figures rec_clk {arrival_max_rise arrival_min_rise}]]

# Record outputs after the rec_clk edge at the pads, as the board sees them
set clock_late [get_property [get_ports rec_clk] arrival_max_rise]
set clock_early [get_property [get_ports rec_clk] arrival_min_rise]
set rows {}
foreach port [get_ports {rec_data[*] rec_valid rec_trigger}] {
  set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
  set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
  lappend rows [list [get_full_name $port] [expr {$late - $clock_late}] [expr {$early - $clock_early}]]
}
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row port late early
  lappend figures [list $port after_rec_clk_max $late] [list $port after_rec_clk_min $early]
}

set stream [open $::env(VIEWS_OUT)/${session}_$corner.txt w]
foreach figure $figures {
  puts $stream [join $figure "\t"]
}
close $stream
puts "VIEWS $session $corner: [llength $figures] figures"
if {$session ne "model"} {
  exit 0
}

# Model against the flat figures
set tolerance $::env(VIEWS_TOLERANCE)
set stream [open $::env(VIEWS_REFERENCE)]
set reference {}
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [split $line "\t"] port property value
  dict set reference "$port $property" $value
}
close $stream

set faults {}
set worst 0.0
set worst_at ""
set report [open $::env(VIEWS_OUT)/compare_$corner.txt w]
puts $report [format "%-16s %-18s %12s %12s %8s" port figure flat model difference]
foreach figure $figures {
  lassign $figure port property value
  set key "$port $property"
  if {![dict exists $reference $key]} {
    lappend faults "$key: no flat figure"
    continue
  }
  set flat [dict get $reference $key]
  dict unset reference $key
  if {![string is double -strict $flat] || ![string is double -strict $value]} {
    lappend faults "$key: flat $flat, model $value"
    continue
  }
  if {[string match -nocase "*inf*" "$flat $value"]} {
    if {$flat != $value} {
      lappend faults "$key: flat $flat, model $value"
    }
    continue
  }
  set difference [expr {$value - $flat}]
  puts $report [format "%-16s %-18s %12.3f %12.3f %8.3f" $port $property $flat $value $difference]
  if {abs($difference) > abs($worst) || $worst_at eq ""} {
    set worst $difference
    set worst_at $key
  }
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s: flat %.3f, model %.3f, %+.3f ns" $key $flat $value $difference]
  }
}
close $report
foreach key [dict keys $reference] {
  lappend faults "$key: no model figure"
}

puts [format "VIEWS %s: %d figures, worst difference %+.3f ns at %s, tolerance %.3f ns" \
  $corner [llength $figures] $worst $worst_at $tolerance]
foreach fault [lrange $faults 0 19] {
  puts "VIEWS FAIL: $fault"
}
if {[llength $faults] > 20} {
  puts "VIEWS FAIL: [expr {[llength $faults] - 20}] more"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "VIEWS PASS: $corner"
