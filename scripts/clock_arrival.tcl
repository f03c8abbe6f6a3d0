# Clock arrival at the SRAM clock pins and flop groups of core_clk

set clock_name core_clk
set skew_target 0.6
set insertion_target 3.5

# Design and parasitics
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)

# The constraints propagate their clocks only once they are told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set faults {}

# Clock nets without parasitics
# A port's net only reaches the pad under it and carries no wire, so only nets that a cell drives
# are asked for.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] > 0 && [get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] > 0} {
      lappend faults "the clock net driven by $driver has no parasitics"
    }
  }
}

# SRAM internal delay
# The macro samples its inputs well after its clock pin, so each port's arrival is moved to the
# middle of its address setup and hold window. The first entry of the corner's tables is taken,
# the one for the sharpest edges.
proc internal_delay {master port} {
  foreach lib $::env(ARRIVAL_LIBS) {
    if {[string first $master [file tail $lib]] < 0} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
      continue
    }
    if {![regexp -indices "bus\\s*\\(\\s*${port}_ADDR\\s*\\)" $text start]} {
      error "$lib has no bus ${port}_ADDR"
    }
    foreach type {setup_rising hold_rising} {
      if {![regexp -indices -start [lindex $start 0] "timing_type\\s*:\\s*$type" $text at]
          || ![regexp -start [lindex $at 0] {related_pin\s*:\s*"([^"]+)"} $text -> related]
          || $related ne "${port}_CLK"
          || ![regexp -start [lindex $at 0] {values\s*\(\s*"\s*([-0-9.]+)} $text -> constraint($type)]} {
        error "$lib has no $type constraint of ${port}_ADDR against ${port}_CLK"
      }
    }
    return [list [expr {($constraint(hold_rising) - $constraint(setup_rising)) / 2}] \
      $constraint(setup_rising) $constraint(hold_rising) [file tail $lib]]
  }
  error "no Liberty file of this corner describes $master"
}

# Arrivals at the sinks
# They count from the pad's own pin, so that the board driver, which the constraints put on the
# port, is left out.
set clock [get_clocks $clock_name]
set pad_arrivals {}
set port [$block findBTerm $clock_name]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  foreach iterm [[$port getNet] getITerms] {
    lappend pad_arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
}
if {[llength $pad_arrivals] == 0} {
  error "the port $clock_name drives no pin"
}
set port_arrival [tcl::mathfunc::min {*}$pad_arrivals]
set sram_rows {}
set sram_ports [dict create]
set groups [dict create]
set arrivals {}
set insertion 0.0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend faults "$name has no arrival of $clock_name"
    continue
  }
  set arrival [expr {$arrival - $port_arrival}]
  set insertion [expr {max($insertion, $arrival)}]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set instance [$block findInst $cell_name]
  if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
    set master [[$instance getMaster] getName]
    set port [string index [get_property $pin name] 0]
    if {![info exists delay($master,$port)]} {
      set delay($master,$port) [internal_delay $master $port]
    }
    set sampled [expr {$arrival + [lindex $delay($master,$port) 0]}]
    lappend sram_rows [list $name $arrival [lindex $delay($master,$port) 0] $sampled]
    dict set sram_ports [$instance getName] $port 1
    lappend arrivals $sampled
  } else {
    # Group by unit under u_core
    set parts [split [string map {\\ {}} $cell_name] {./}]
    set group [lindex $parts 0]
    if {$group eq "u_core" && [llength $parts] > 2} {
      set group [join [lrange $parts 0 1] .]
    }
    dict lappend groups $group $arrival
    lappend arrivals $arrival
  }
}

# Missing sinks
set srams 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    incr srams
    foreach port {A B} {
      if {![dict exists $sram_ports [$instance getName] $port]} {
        lappend faults "[$instance getName]/${port}_CLK has no arrival of $clock_name"
      }
    }
  }
}
if {$srams == 0} {
  lappend faults "the layout holds no SRAM"
}
if {[dict size $groups] == 0} {
  lappend faults "no flip-flop is clocked by $clock_name"
}

# Table
puts ""
puts "Clock arrival of $clock_name at $::env(ARRIVAL_CORNER), mode $::env(ARRIVAL_MODE), late arrivals from the pad in ns"
puts ""
foreach key [lsort [array names delay]] {
  lassign $delay($key) value setup hold lib
  puts [format "SRAM internal delay %-36s %.3f  (address setup %.3f, hold %.3f in %s)" \
    [string map {, " port "} $key] $value $setup $hold $lib]
}
puts ""
puts [format "%-44s %8s %8s %8s" "SRAM clock pin" arrival internal sampled]
foreach row [lsort -index 0 $sram_rows] {
  puts [format "%-44s %8.3f %8.3f %8.3f" {*}$row]
}
puts ""
puts [format "%-44s %8s %8s %8s %8s" "flop group" flops min max mean]
dict for {group times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-44s %8d %8.3f %8.3f %8.3f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Targets
if {[llength $arrivals] > 0} {
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  puts ""
  puts [format "skew over flops and sampled SRAM pins  %.3f ns (%.3f to %.3f) against %.3f  %s" \
    $skew $earliest $latest $skew_target [expr {$skew <= $skew_target ? "PASS" : "FAIL"}]]
  puts [format "insertion delay from the pad           %.3f ns against %.3f  %s" \
    $insertion $insertion_target [expr {$insertion <= $insertion_target ? "PASS" : "FAIL"}]]
  if {$skew > $skew_target} {
    lappend faults [format "skew %.3f ns over %.3f" $skew $skew_target]
  }
  if {$insertion > $insertion_target} {
    lappend faults [format "insertion delay %.3f ns over %.3f" $insertion $insertion_target]
  }
}

foreach fault $faults {
  puts "ARRIVAL FAIL: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "ARRIVAL PASS: $::env(ARRIVAL_CORNER)"
