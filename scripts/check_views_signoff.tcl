# Port timing of the delivered views against the sign-off command's, at one corner
#
# The final netlist, the delivered SPEF of the corner and the working-mode constraints are read
# into one session, as the board and chip integration read them. The sign-off command's timing
# table of the same corner holds the worst path at each endpoint in each path group; every row
# that starts at a timed input or ends at a timed output is compared with the worst path here
# from the same input to the same endpoint, or to the same output.
# rst_n is left out, since its constraint ignores clock latency and gives no board budget.

set corner $::env(VIEWS_CORNER)
set tolerance $::env(VIEWS_TOLERANCE)

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design llucmajor_trg
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set inputs [get_ports {pix_data[*] pix_frame ring_din ring_latch}]
set outputs [get_ports {rec_data[*] rec_valid rec_trigger ring_dout}]
if {[llength $inputs] != 25 || [llength $outputs] != 11} {
  error "expected 25 timed inputs and 11 timed outputs, found [llength $inputs] and [llength $outputs]"
}

# Sign-off rows 'slack max|min KIND FLAG SLACK END START' that start at a timed input or end
# at a timed output
set port_names [lmap port [concat $inputs $outputs] {get_full_name $port}]
set rows {}
set stream [open $::env(VIEWS_SIGNOFF_TABLE)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  if {[llength $fields] != 7 || [lindex $fields 1] ni {max min}} {
    error "unparsed line in the sign-off table: $line"
  }
  lassign $fields - side kind - slack end start
  if {![string is double -strict $slack]} {
    error "unparsed slack in the sign-off table: $line"
  }
  if {$start in $port_names} {
    lappend rows [list $start $side $end $slack]
  } elseif {$end in $port_names} {
    lappend rows [list $end $side $end $slack]
  }
}
close $stream

# The views' worst path from the same input to the same endpoint, or at the same output
proc pair_slack {port end side} {
  if {[llength [get_ports -quiet $end]] == 1} {
    set to [get_ports $end]
  } else {
    set to [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
  }
  if {[llength $to] != 1} {
    error "endpoint $end of the sign-off table is not in the netlist"
  }
  if {$port eq $end} {
    set paths [find_timing_paths -to $to -path_delay $side -group_path_count 100]
  } else {
    set paths [find_timing_paths -from [get_ports $port] -to $to -path_delay $side -group_path_count 100]
  }
  if {[llength $paths] == 0} {
    return "none"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set faults {}
set worst 0.0
set worst_at ""
set compared [dict create]
set report [open $::env(VIEWS_OUT)/signoff_$corner.txt w]
puts $report [format "%-12s %-4s %-44s %10s %10s %10s" port side endpoint views signoff difference]
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row port side end reference
  set value [pair_slack $port $end $side]
  set key "$port $side $end"
  if {![string is double -strict $value] || [string match -nocase "*inf*" $value]} {
    lappend faults "$key: views $value, sign-off $reference"
    continue
  }
  dict set compared "$port $side" 1
  set difference [expr {$value - $reference}]
  puts $report [format "%-12s %-4s %-44s %10.3f %10.3f %+10.3f" $port $side $end $value $reference $difference]
  if {$worst_at eq "" || abs($difference) > abs($worst)} {
    set worst $difference
    set worst_at $key
  }
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s: views %.3f, sign-off %.3f, %+.3f ns" $key $value $reference $difference]
  }
}
close $report

# Every output is its own endpoint on both sides; an input needs a row on one side at least.
# A side without a row has its endpoints' worst paths from elsewhere, and is named here with
# the views' own figure.
foreach port $port_names {
  set sides [lmap side {max min} {expr {[dict exists $compared "$port $side"] ? $side : [continue]}}]
  set output [expr {$port in [lmap p $outputs {get_full_name $p}]}]
  if {[llength $sides] == 0 || ($output && [llength $sides] < 2)} {
    lappend faults "$port: no sign-off row to compare"
  }
  foreach side {max min} {
    if {$side ni $sides} {
      set value [get_property [get_ports $port] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
      puts [format "VIEWS-SIGNOFF NOTE: %s %s not compared: no endpoint of the sign-off table has its worst path from it; views' port slack %.3f ns" $port $side $value]
    }
  }
}

puts [format "VIEWS-SIGNOFF %s: %d endpoints of %d ports, worst difference %+.3f ns at %s, tolerance %.3f ns" \
  $corner [llength $rows] [llength $port_names] $worst $worst_at $tolerance]
foreach fault [lrange $faults 0 19] {
  puts "VIEWS-SIGNOFF FAIL: $fault"
}
if {[llength $faults] > 20} {
  puts "VIEWS-SIGNOFF FAIL: [expr {[llength $faults] - 20}] more"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "VIEWS-SIGNOFF PASS: $corner"
