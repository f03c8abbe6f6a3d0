# Hand-off views of the routed layout at one corner

# Each corner is written in a session of its own, because with several corners loaded a
# timing model takes the slow corner's clock-to-output at the fast one too.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set top $::env(DESIGN_NAME)
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Scan shift constraints in a session of their own, read with the tree built and written
# out, so that the delivered file propagates its clocks like the working-mode one
if {[info exists ::env(VIEW_SHIFT_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SHIFT_SDC)
  write_sdc -no_timestamp $out/${top}_shift.sdc
} else {
  # Parasitics of the corner, written before this session by flow/views_spef.tcl and
  # flow/spef_views.py
  read_spef $out/${top}_$corner.spef

  # Timing model from the working mode's constraints with the tree built
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

  # Abstract, netlist and constraints once
  if {$corner eq "typ"} {
    write_abstract_lef $out/$top.lef
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $out/$top.v
    write_sdc -no_timestamp $out/${top}_func.sdc
  }
}
