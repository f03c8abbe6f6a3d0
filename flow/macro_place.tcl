# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel $::env(MACRO_CHANNEL)

# SRAMs by their wrapper's name (fs0 for u_core.fs0.u_macro), whatever the hierarchy separator
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_core[./]([a-z]+[0-9])[./](.*[./])?u_macro$} [$inst getName] -> name]} {
    dict set srams $name $inst
  }
}

proc find_sram {srams name} {
  if {![dict exists $srams $name]} {
    error "SRAM $name not found"
  }
  return [dict get $srams $name]
}

proc sram_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sram_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Columns
# Frame store at the west, with room for the pixel capture between it and the west pads.
# Parent table east of it, across a routing gap of two halos and a spare 20 um. The record
# SRAMs share the width of the core equally between them.
set fs0 [find_sram $srams fs0]
set pt0 [find_sram $srams pt0]
set rc0 [find_sram $srams rc0]
set height [sram_height $fs0]
set west_room 100.0
set column_gap [expr {2 * $halo_x + 20.0}]

set fs_x [expr {$core_lx + $west_room}]
set pt_x [expr {$fs_x + [sram_width $fs0] + $column_gap}]
if {$pt_x + [sram_width $pt0] > $core_ux - $halo_x} {
  error "frame store and parent table do not fit side by side in the core"
}
set rc_gap [expr {($core_ux - $core_lx - 2 * [sram_width $rc0]) / 3}]
if {$rc_gap < 2 * $halo_x} {
  error "the record SRAMs do not fit side by side in the core"
}
set rc0_x [expr {$core_lx + $rc_gap}]
set rc1_x [expr {$rc0_x + [sram_width $rc0] + $rc_gap}]

# Rows
# The SRAMs stand in face-to-face pairs across logic channels. Every signal pin lies on the
# bottom edge of the LEF view, so the upper SRAM of a pair is R0 (pins down) and the lower one
# MX (pins up). The upper pairs lie against the top of the core and the lower ones against its
# bottom, which leaves the middle to the label table and the output queue.
set upper_top_y [expr {$core_uy - $height}]
set upper_bottom_y [expr {$upper_top_y - $channel - $height}]
set lower_bottom_y $core_ly
set lower_top_y [expr {$lower_bottom_y + $height + $channel}]

set placements [list \
  fs0 $fs_x $upper_top_y R0 \
  fs1 $fs_x $upper_bottom_y MX \
  pt0 $pt_x $upper_top_y R0 \
  pt1 $pt_x $upper_bottom_y MX \
  rc0 $rc0_x $lower_top_y R0 \
  rc1 $rc1_x $lower_top_y R0 \
  rc2 $rc0_x $lower_bottom_y MX \
  rc3 $rc1_x $lower_bottom_y MX]

foreach {name x y orientation} $placements {
  set inst [find_sram $srams $name]
  set x [expr {floor($x / 0.48) * 0.48}]
  set y [expr {floor($y / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # Halo as keep-out for placement
  set halo_x_dbu [expr {round($halo_x * $dbu)}]
  set halo_y_dbu [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
}
