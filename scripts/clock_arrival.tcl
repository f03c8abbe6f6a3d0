# Clock arrival at the SRAM clock pins and flop groups of core_clk

set clock_name core_clk
set skew_target $::env(ARRIVAL_SKEW_LIMIT)
set insertion_target $::env(ARRIVAL_INSERTION_LIMIT)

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

# Clock gate above a net
# The walk goes up through cells with one input and one output (the tree's buffers and
# inverters) and stops at the first clock gate, or at anything else, which leaves the sink
# ungated.
proc gate_above {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[string match "*lgcp*" [$master getName]]} {
      set gate [string map {\\ {}} [$driver getName]]
      break
    }
    set inputs {}
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {lappend inputs [$mterm getName]}
        OUTPUT {incr outputs}
      }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
      set upstream [[$driver findITerm [lindex $inputs 0]] getNet]
      if {$upstream ne "NULL"} {
        set gate [gate_above $upstream]
      }
    }
    break
  }
  set gate_of_net($net) $gate
  return $gate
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
set gated [dict create]
set arrivals {}
set insertion 0.0
# all_registers -rise_clock returns the pixel and ring domains' registers too, so each sink is
# kept only when core_clk reaches it, and one that another clock also reaches would have a mixed
# arrival.
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set pin_clocks {}
  foreach pin_clock [get_property $pin clocks] {
    lappend pin_clocks [get_full_name $pin_clock]
  }
  if {$clock_name ni $pin_clocks} {
    continue
  }
  if {[llength $pin_clocks] > 1} {
    lappend faults "$name is clocked by [join $pin_clocks {, }]"
  }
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

    set gate ""
    if {$instance ne "NULL"} {
      set clock_net [[$instance findITerm [get_property $pin name]] getNet]
      if {$clock_net ne "NULL"} {
        set gate [gate_above $clock_net]
      }
    }
    if {$gate eq ""} {
      set gate ungated
    }
    dict lappend gated $gate $arrival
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

# Tables
proc group_row {name times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $name [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

set corner $::env(ARRIVAL_CORNER)
puts ""
puts "Clock arrival of $clock_name at $corner, mode $::env(ARRIVAL_MODE), late arrivals from the pad in ns"
puts ""
foreach key [lsort [array names delay]] {
  lassign $delay($key) value setup hold lib
  puts [format "SRAM internal delay %-36s %.3f  (address setup %.3f, hold %.3f in %s)" \
    [string map {, " port "} $key] $value $setup $hold $lib]
}
puts ""
puts [format "%-44s %8s %8s %8s" "SRAM clock pin" arrival internal sampled]
set sram_rows [lsort -index 0 $sram_rows]
foreach row $sram_rows {
  puts [format "%-44s %8.3f %8.3f %8.3f" {*}$row]
}

set unit_rows {}
dict for {group times} $groups {
  lappend unit_rows [group_row $group $times]
}
set unit_rows [lsort -index 0 $unit_rows]
puts ""
puts [format "%-44s %8s %8s %8s %8s" "flop group by unit" flops min max mean]
foreach row $unit_rows {
  puts [format "%-44s %8d %8.3f %8.3f %8.3f" {*}$row]
}

set gate_rows {}
dict for {gate times} $gated {
  lappend gate_rows [group_row $gate $times]
}
set gate_rows [lsort -index 0 $gate_rows]
puts ""
puts [format "%-56s %8s %8s %8s %8s" "flop group by clock gate" flops min max mean]
foreach row $gate_rows {
  puts [format "%-56s %8d %8.3f %8.3f %8.3f" {*}$row]
}

# Targets
set skew_state FAIL
set insertion_state FAIL
if {[llength $arrivals] > 0} {
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set skew_state [expr {$skew <= $skew_target ? "PASS" : "FAIL"}]
  set insertion_state [expr {$insertion <= $insertion_target ? "PASS" : "FAIL"}]
  puts ""
  puts [format "skew over flops and sampled SRAM pins  %.3f ns (%.3f to %.3f) against %.3f  %s" \
    $skew $earliest $latest $skew_target $skew_state]
  puts [format "insertion delay from the pad           %.3f ns against %.3f  %s" \
    $insertion $insertion_target $insertion_state]
  if {$skew > $skew_target} {
    lappend faults [format "skew %.3f ns over %.3f" $skew $skew_target]
  }
  if {$insertion > $insertion_target} {
    lappend faults [format "insertion delay %.3f ns over %.3f" $insertion $insertion_target]
  }
}

# Figures for the document
# One record a line, fields separated by tabs; the last line marks a complete file.
if {[info exists ::env(ARRIVAL_DATA)]} {
  set data [open $::env(ARRIVAL_DATA) w]
  puts $data [join [list corner $corner $::env(ARRIVAL_MODE) $clock_name] "\t"]
  foreach {kind name} {layout ARRIVAL_DEF parasitics ARRIVAL_SPEF constraints ARRIVAL_SDC} {
    puts $data [join [list input $kind $::env($name)] "\t"]
  }
  foreach lib $::env(ARRIVAL_LIBS) {
    puts $data [join [list input liberty $lib] "\t"]
  }
  foreach key [lsort [array names delay]] {
    lassign $delay($key) value setup hold lib
    lassign [split $key ,] master port
    puts $data [join [list internal $master $port $value $setup $hold $lib] "\t"]
  }
  foreach row $sram_rows {
    lassign $row name arrival internal sampled
    set instance [join [lrange [split $name /] 0 end-1] /]
    set pin [lindex [split $name /] end]
    puts $data [join [list sram $instance $pin $arrival $internal $sampled] "\t"]
  }
  foreach row $unit_rows {
    puts $data [join [concat unit $row] "\t"]
  }
  foreach row $gate_rows {
    puts $data [join [concat gate $row] "\t"]
  }
  if {[llength $arrivals] > 0} {
    puts $data [join [list skew $skew $earliest $latest $skew_target $skew_state] "\t"]
    puts $data [join [list insertion $insertion $insertion_target $insertion_state] "\t"]
  }
  foreach fault $faults {
    puts $data [join [list fault $fault] "\t"]
  }
  puts $data end
  close $data
}

foreach fault $faults {
  puts "ARRIVAL FAIL: $fault"
}
if {[llength $faults] > 0} {
  puts "ARRIVAL FAIL: $corner"
} else {
  puts "ARRIVAL PASS: $corner"
}
