# Repair on extracted wires after detailed routing

# This extraction is nominal, while sign-off's slow corner has 1.12 times its capacitance,
# which reads the hundred worst paths 0.35 to 0.44 ns better here, so this repair aims
# 0.45 ns past zero. Clock
# branches stay as built, as in the earlier repairs, and hold keeps the flow's 0.1 ns. One
# round only: the second round's slew repair stopped the tool with an internal error, whose
# log lines are kept beside this script.
repair_routed_timing -rounds 1 -setup_margin 0.45 -hold_margin 0.1 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -repair_args {-skip_last_gasp}
