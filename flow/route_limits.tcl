# Slew and load repair after the timing repair of global routing
#
# The flow's global-route stage repairs slew and load before its timing repair, and the timing
# repair's new and rebuilt cells are never checked for them again. In run 043 such a cell, a
# two-input AND-OR-invert of the smallest size, drove a wire from the channel between the
# parent-table SRAMs round their east end to a gate below them: 0.19 pF, a slew of 2.5 ns and
# 1.9 ns of delay at the sign-off command's slow corner, which made the worst setup path
# (-0.30 ns) and broke the cells' slew limit there. The repair's estimates read slews lower than
# that corner, whose extraction has more capacitance, so it keeps 15% of each limit in hand.
estimate_parasitics -global_routing
repair_design -verbose -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_limits.rpt
