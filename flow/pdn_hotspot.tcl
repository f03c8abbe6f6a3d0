# Rail stacks left out at the routing hotspot at the east end of the parent-table SRAMs
#
# Each stack from a Metal1 rail up to a TopMetal1 stripe takes horizontal tracks on Metal3
# and Metal5 in every row. Global routing of runs 009 to 014 ended one or two tracks over the
# adjusted capacity only in the two gcell columns at the east end of the parent-table SRAMs,
# below the lower SRAM and in the channel between the two, where nets turn round the SRAMs'
# ends. The horizontal capacity there was 22 to 24 tracks against 27 to 29 elsewhere, because
# the VSS and VDD stripes that cross the SRAMs' east edge stack down to every rail in those
# columns. This script removes the rail stacks of the stripes within 10 um of that edge, from
# 120 um below the lower SRAM to the upper one. The rails there are fed by the stripes of the
# same nets 60 um to each side, and the stripes keep their joints to TopMetal2 and to the
# SRAM straps. The metal patches that each stack carries between its cuts go with it, or they
# are left as unconnected shapes that the grid check of the placed design fails. With the
# stacks left out, global routing of the same flow ended 1 track over instead of 8.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hotspot_sram {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM matches $pattern"
}

set pt0 [[hotspot_sram $block {^u_core[./]pt0[./]}] getBBox]
set pt1 [[hotspot_sram $block {^u_core[./]pt1[./]}] getBBox]
set edge [expr {max([$pt0 xMax], [$pt1 xMax])}]
set reach [expr {round(10.0 * $dbu)}]
set lower [expr {min([$pt0 yMin], [$pt1 yMin])}]
set upper [expr {max([$pt0 yMin], [$pt1 yMin])}]
set window_y0 [expr {$lower - round(120.0 * $dbu)}]
set window_y1 $upper

# The TopMetal1 stripes within reach of the SRAMs' east edge
set stripes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1" || [$sbox getDY] <= [$sbox getDX]} {
        continue
      }
      if {[$sbox xMax] < $edge - $reach || [$sbox xMin] > $edge + $reach} {
        continue
      }
      lappend stripes [list $name [$sbox xMin] [$sbox xMax]]
    }
  }
}
if {[llength $stripes] == 0} {
  error "no TopMetal1 stripe within 10 um of the parent-table SRAMs' east edge"
}

# Their rail stacks inside the window: vias of the rail's height under each stripe
foreach stripe $stripes {
  lassign $stripe stripe_net stripe_x0 stripe_x1
  set removed 0
  set centres {}
  foreach swire [[$block findNet $stripe_net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![regexp {^via[1-5]_[2-6]_\d+_440_} [$via getName]]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x < $stripe_x0 || $x > $stripe_x1 || $y < $window_y0 || $y > $window_y1} {
        continue
      }
      lappend centres [list $x $y]
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  if {$removed == 0} {
    error "no rail stack found under the $stripe_net stripe at x [expr {double($stripe_x0) / $dbu}] um"
  }
  # The metal patches that the stacks carried between their cuts go with them: a patch is a
  # wire under 2 um on Metal2 to Metal5 that holds the centre of a removed via.
  set patch [expr {round(2.0 * $dbu)}]
  set patches 0
  foreach swire [[$block findNet $stripe_net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || ![regexp {^Metal[2-5]$} [[$sbox getTechLayer] getName]]} {
        continue
      }
      if {[$sbox getDX] >= $patch || [$sbox getDY] >= $patch} {
        continue
      }
      foreach centre $centres {
        lassign $centre x y
        if {$x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax]} {
          odb::dbSBox_destroy $sbox
          incr patches
          break
        }
      }
    }
  }
  puts [format "Hotspot: %d rail-stack vias and %d patches removed under the %s stripe at x %.2f to %.2f um, y %.2f to %.2f um" \
    $removed $patches $stripe_net [expr {double($stripe_x0) / $dbu}] [expr {double($stripe_x1) / $dbu}] \
    [expr {double($window_y0) / $dbu}] [expr {double($window_y1) / $dbu}]]
}
