# Cell and wire delays of the final layout at one corner, written as SDF for the gate-level run
# with delays (make timing-sim, make timing-scan). One corner a session: with several corners loaded, one corner's
# figures could stand in for another's.
# Inputs from the environment: SDF_LEFS, SDF_LIBS (the corner's Liberty files), SDF_DEF,
# SDF_SPEF (the corner's parasitics), SDF_SDC (the constraints of the mode: working or scan), SDF_OUT.

foreach name {SDF_LEFS SDF_LIBS SDF_DEF SDF_SPEF SDF_SDC SDF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SDF missing setting $name"
    exit 1
  }
}
foreach file [concat $::env(SDF_LEFS) $::env(SDF_LIBS) $::env(SDF_DEF) $::env(SDF_SPEF) $::env(SDF_SDC)] {
  if {![file readable $file]} {
    puts "SDF missing file $file"
    exit 1
  }
}

foreach lef $::env(SDF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_def $::env(SDF_DEF)
read_spef $::env(SDF_SPEF)

# The constraints propagate their clocks only once they are told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# Arcs that the constraints leave untimed (scan, test-mode muxes) get their delays too, so that
# every cell of the netlist is annotated.
write_sdf -compute_unused_arcs -divider . -digits 4 $::env(SDF_OUT)

if {![file exists $::env(SDF_OUT)] || [file size $::env(SDF_OUT)] == 0} {
  puts "SDF nothing written to $::env(SDF_OUT)"
  exit 1
}
puts "SDF written $::env(SDF_OUT)"
exit 0
