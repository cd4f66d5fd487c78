# Hand-off views of the final database: abstract, parasitics and, one corner
# a session, the timing model
source $::env(FLOW_DIR)/common.tcl

read_db $::env(FINAL_DIR)/$::env(DESIGN_TOP).odb
set out $::env(HANDOFF_DIR)
set corner $::env(FLOW_CORNERS)

# The abstract and the parasitics do not depend on the corner, so the slow
# session writes them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_TOP).lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$::env(DESIGN_TOP).spef
}

# Several corners in one session would give the fast view the slow
# clock-to-output, so each corner is written alone.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $out/$::env(DESIGN_TOP).spef
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $out/$::env(DESIGN_TOP)_$corner.lib
