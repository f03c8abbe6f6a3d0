# SRAM clock pins off the tree

# The SRAMs sample about 0.8 ns after their clock pin at the slow corner, so they are
# clocked earlier than the flip-flops. The tree is built for the flip-flops alone, and
# cts_repair.tcl hangs the SRAM clock pins back on an earlier level of it.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is on no net"
    }
    lappend ::sram_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Record-port registers by the rec_clk pad
# The record outputs and rec_clk leave from one clock leaf, so their eleven registers are put
# together by the rec_clk pad, where the leaf's wires stay short. Placement had spread them
# over 900 um, and the leaf's slew at their clock pins reached 326 ps against 150.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad_box [[$block findInst pad_rec_clk] getBBox]
set center_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set record_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_output[./](rec_clk_div|rec_data\\?\[\d\\?\]|rec_valid|rec_trigger)\$} [$inst getName]]} {
    lappend record_flops $inst
  }
}
if {[llength $record_flops] != 11} {
  error "found [llength $record_flops] record-port registers, not 11"
}
set index 0
foreach inst $record_flops {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {[$core xMax] - round((30 + 12 * $column) * $dbu)}]
  set y [expr {$center_y + round((($row - 1) * 3.78) * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
puts "Clock tree: [llength $record_flops] record-port registers placed by the rec_clk pad"
