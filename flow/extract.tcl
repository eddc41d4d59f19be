# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)

# The platform's extraction rules hold a single model for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
