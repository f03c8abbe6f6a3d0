# Die and core from the cell area after scan replacement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Flip-flops count at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    continue
  }
  if {[string match "sg13g2_dfrbp*" [$master getName]]} {
    set master [$db findMaster "sg13g2_s[string range [$master getName] 7 end]"]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Square core on the site grid
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# The die leaves room for the pad ring (bond pad, seal ring gap and pad cell) and, inside it,
# for the core supply ring and its straps to the pads.
set pad_depth [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]
set die_side [expr {max($::env(DIE_SIDE_MIN), ceil(max($core_width, $core_height) + 2 * ($pad_depth + $::env(CORE_RING_SPACE))))}]

# Core corner on the site and row grid, which the signal tracks share
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.1f x %.1f um, die %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_side]
