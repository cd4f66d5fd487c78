# Timing ECO on the routed database: repair on extracted parasitics, then
# route only what changed
source $::env(FLOW_DIR)/common.tcl

read_db $::env(DROUTE_DIR)/$::env(DESIGN_TOP).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics
dont_use_cells
set block [ord::get_db_block]
set out $::env(ECO_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted timing before the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/before.spef
read_spef $out/before.spef
with_output_to_variable before {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# Cells that repair leaves as they are keep their places, so only new and
# resized cells move. Pin swaps and buffer removal would change nets without
# changing a cell, so they are left out.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, moved or resized lose their wires and are
# routed again on the incremental guides.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr touched
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
      odb::dbWire_destroy $wire
      incr touched
      break
    }
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -guide_file $out/route.guide
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

set handle [open $out/drc.rpt]
puts "eco: [regexp -all {violation type} [read $handle]] violations left"
close $handle

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(DESIGN_TOP).spef
read_spef $out/$::env(DESIGN_TOP).spef
with_output_to_variable after {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
set report [open $out/timing.rpt w]
puts $report "before repair\n[string trim $before]\n\nafter repair\n[string trim $after]"
close $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $out/worst_path.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $out/worst_hold.rpt

write_db $out/$::env(DESIGN_TOP).odb
