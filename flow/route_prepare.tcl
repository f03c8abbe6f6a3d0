# Routing layers and SRAM antenna diodes

# Signals on Metal2 to Metal5 as in placement. The clock nets above the leaves, the trunk
# from the south-west pad among them, keep to Metal4 and Metal5.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Diodes at the SRAM pins
# The SRAM views carry no antenna values, so a net that crosses an SRAM's edge can break the
# antenna rule in the GDS while the router's check passes. Each SRAM input and each gate that
# an SRAM output drives gets a diode beside it, outside the 20 um halo for the SRAM pins.
# The clock pins are left out, since their leaf buffers stand next to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc place_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "sram_antenna_$::diode_count"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  incr ::diode_count
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set offset [expr {$y < $middle_y ? -22 * $dbu : 22 * $dbu}]
      place_diode $net $x [expr {$y + $offset}]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [[$sink getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
puts "Antenna: $::diode_count diodes at SRAM pins"
