# Synthesis of llucmajor_trg with gatesyn

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries and layout views
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef {*}$::env(SYNTH_LEFS)

# Registers keep their names and polarity for the equivalence check and the sign-off register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those that are always open.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat
write_netlist $out_dir/$::env(SYNTH_TOP).v
write_register_record -flat $out_dir/registers.tsv
