# Setup slack into the record unit's R4 record register, whose inputs come from the combine
# stage R3, at one corner of the final layout with the sign-off command's parasitics

foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set sta_crpr_enabled 1

set pins [get_pins -quiet {u_core.u_record.r4_record*/D}]
if {[llength $pins] == 0} {
  error "no D pin of u_core.u_record.r4_record found"
}
set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  error "no timed path into u_core.u_record.r4_record"
}
set path [lindex $paths 0]
puts [format "record stage: %d endpoints, worst setup slack %.3f ns, from %s to %s" [llength $pins] \
  [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
puts [format "record stage: worst setup slack of the whole design in this session %.3f ns" [sta::worst_slack -max]]
report_checks -to $pins -path_delay max -format full -digits 3
