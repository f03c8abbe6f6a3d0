# Power grid

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and grid
# The ring is fed from the supply pads of all four sides. TopMetal1 runs north-south and
# TopMetal2 east-west over the whole core, SRAMs included, and drops to the Metal1 rails.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
# The stacks from the rails to the TopMetal1 stripes are two cuts wide, not the stripe's
# width. Full-width stacks every 3.78 um took tracks on every routing layer under each stripe,
# and global routing overflowed along those columns east of the parent-table SRAMs (64 to 70
# tracks, 5 with two cuts).
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM straps
# The SRAM supply pins (VDD! and VDDARRAY! on VDD, VSS!) run north-south on Metal4 across the
# whole macro. Metal5 straps cross them and take them up to the TopMetal1 stripes. At a pitch
# of 20 um each SRAM gets six or seven 3 um straps per net, each good for 6 mA by the LEF's
# limit of 2 mA/um, against about 7 mA that a record SRAM draws.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -spacing 7.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
