# Pad ring

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Rows of pad sites
make_fake_io_site -name pad_site -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name pad_corner_site -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $ring_offset

# Signal and supply pads
# Each side is cut into equal slots with a pad in the middle of each, so two supply pads never
# abut and every gap gets an I/O filler; the kit's supply pads break its rules where they touch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_side [expr {double([[$block getDieArea] dx]) / $dbu}]
set span_start [expr {$ring_offset + $::env(IO_LENGTH)}]
set span [expr {$die_side - 2 * $span_start}]

foreach {row pads} [list IO_WEST $::env(IO_WEST_PINS) IO_NORTH $::env(IO_NORTH_PINS) \
                         IO_SOUTH $::env(IO_SOUTH_PINS) IO_EAST $::env(IO_EAST_PINS)] {
  set slot [expr {$span / [llength $pads]}]
  set pad_width [expr {double([[[$block findInst [lindex $pads 0]] getMaster] getWidth]) / $dbu}]
  if {$slot < $pad_width + 1.0} {
    error "$row: [llength $pads] pads do not fit with fillers between them on a die of $die_side um"
  }
  set index 0
  foreach pad $pads {
    set location [expr {round($span_start + ($index + 0.5) * $slot - $pad_width / 2)}]
    place_pad -row $row -location $location $pad
    incr index
  }
}

# Corners and fillers
place_corners sg13g2_Corner

foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}

connect_by_abutment

# Bond pads sit outside each pad cell, centred on it.
set pad_cells [concat $::env(IO_WEST_PINS) $::env(IO_NORTH_PINS) $::env(IO_SOUTH_PINS) $::env(IO_EAST_PINS)]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] {*}$pad_cells

remove_io_rows
