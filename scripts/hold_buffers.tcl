# Area of the hold-repair cells against the standard-cell area

set limit_percent 8.0

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold repair names its buffers hold<n>, and a later resize keeps the name. Setup repair also
# takes delay cells now and then (as rebuffer<n>), so delay cells under other names are only listed.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set other_delay_area 0.0
set other_delay_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} || [regexp {fill|decap|tap} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match "hold*" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
  } elseif {[string match "sg13g2_dlygate*" $name]} {
    set other_delay_area [expr {$other_delay_area + $area}]
    incr other_delay_count
  }
}

# A layout before routing may not have been repaired for hold yet.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$cell_count == 0 || !$routed} {
  puts "HOLD FAIL: the layout holds no standard cell or no routed net"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "standard cells  %8d  %12.1f um2 (pads, SRAMs, fill, decap and taps left out)" $cell_count $cell_area]
puts [format "hold buffers    %8d  %12.1f um2" $hold_count $hold_area]
dict for {name count} $hold_masters {
  puts [format "  %-24s %6d" $name $count]
}
puts [format "other delay cells %6d  %12.1f um2, not counted" $other_delay_count $other_delay_area]
puts [format "share           %7.2f %% against %.2f %%" $share $limit_percent]
if {$share > $limit_percent} {
  puts "HOLD FAIL: hold buffers take [format %.2f $share] % of the standard-cell area"
  exit 1
}
puts "HOLD PASS"
