# How long after a reset assertion the layout's registers can still see their data inputs move:
# the longest path, at one corner, from rst_n at its pin and from the two soft-reset bits of
# CONTROL through the asynchronous clear arcs of the registers that they clear, on to every
# register, latch, clock-gate and SRAM input that all_registers -data_pins gives (data and
# clear pins). Sign-off and the flow time no path through a clear arc; the judgement of the
# gate-level runs with delays allows misses for a window after each assertion, and this checks
# that each path ends inside it. One corner a session (make reset-reach).
# Inputs from the environment: REACH_LEFS, REACH_LIBS (the corner's Liberty files), REACH_DEF,
# REACH_SPEF (the corner's parasitics), REACH_SDC (the working-mode constraints), REACH_LIMIT_NS.
# Arrivals from a soft-reset bit start at the core_clk edge that sets it, clock latency included.

foreach name {REACH_LEFS REACH_LIBS REACH_DEF REACH_SPEF REACH_SDC REACH_LIMIT_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "REACH missing setting $name"
    exit 1
  }
}
foreach lef $::env(REACH_LEFS) {
  read_lef $lef
}
foreach lib $::env(REACH_LIBS) {
  read_liberty $lib
}
read_def $::env(REACH_DEF)
read_spef $::env(REACH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set limit $::env(REACH_LIMIT_NS)
set faults 0
set data [all_registers -data_pins]
puts "REACH data pins: [llength $data]"
foreach {label from} [list "rst_n at its pin" [get_ports rst_n] \
    "core soft reset bit" [get_pins {u_core.u_ring.u_registers.core_reset_bit$_DFFE_PP0P_/Q}] \
    "pixel link reset bit" [get_pins {u_core.u_ring.u_registers.link_reset_bit$_DFFE_PP0P_/Q}]] {
  if {[llength $from] != 1} {
    puts "REACH no start point for $label"
    exit 1
  }
  set paths [find_timing_paths -through $from -to $data -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "REACH no path from $label"
    exit 1
  }
  set worst 0.0
  set pin ""
  foreach path $paths {
    set arrival [get_property $path arrival]
    if {$arrival > $worst} {
      set worst $arrival
      set pin [get_full_name [get_property $path endpoint]]
    }
  }
  set verdict [expr {$worst < $limit ? "within" : "BEYOND"}]
  puts [format "REACH %s: longest path to a register input %.3f ns, at %s (%d paths read), %s %.3f ns" \
    $label $worst $pin [llength $paths] $verdict $limit]
  if {$worst >= $limit} {
    incr faults
  }
}
if {$faults > 0} {
  puts "REACH FAIL: $faults of 3 reach past $limit ns"
  exit 1
}
puts "REACH PASS: every path ends within $limit ns of its assertion"
exit 0
