# Parasitics of the routed database, for the repair after routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# Extraction drops the router's patches from the database it runs on, so it runs in a session of
# its own and the repair session reads the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
