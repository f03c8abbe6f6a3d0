# Nominal extraction of the final layout for the hand-off views
#
# The database is the one built from the final DEF for the sign-off command, so that the
# delivered parasitics come from the same layout data, extraction rules and via resistances
# (the technology LEF's) as the command's. flow/spef_views.py then writes each corner's file.

read_db $::env(VIEWS_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_EXTRACTED)
