# Parasitics of a routed database, for the repair round
# The kit has one set of extraction rules, so one SPEF serves every corner.
# The database is not written here, because extract_parasitics drops the
# router's patches.
source $::env(FLOW_DIR)/common.tcl

read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
