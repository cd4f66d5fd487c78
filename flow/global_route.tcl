# Global route, M2 to M7 for signals and M4 up for clocks
source $::env(FLOW_DIR)/common.tcl

read_db $::env(CTS_DIR)/$::env(DESIGN_TOP).odb
# the CTS stage's mirroring, straight after read_db as in flow/cts_tree.tcl
optimize_mirroring
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics
dont_use_cells
set out $::env(GROUTE_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
# Horizontal tracks are what the long die runs short of. M2 and M3 keep the
# platform's 0.25 for pin access, and the layers above give less away.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Resistance-aware routing gives the critical nets (GROUTE_CRITICAL_PCT of
# them, ranked by slack) low-resistance layers in place of detours on M3 and
# M5. Each call sets the flag afresh, so the incremental routes below repeat it.
set routing_flags [list -critical_nets_percentage $::env(GROUTE_CRITICAL_PCT) -resistance_aware]
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose {*}$routing_flags
estimate_parasitics -global_routing
with_output_to_variable before {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# repair on the routed estimate
# Placement's estimate was 110 ps kinder than global route's on the same
# paths, so setup and hold are repaired again here. Each repair moves cells,
# and only the nets it touched are routed again.
repair_design
global_route -start_incremental {*}$routing_flags
detailed_placement -max_displacement {2000 400}
global_route -end_incremental {*}$routing_flags -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100

# Hold repair on global-route parasitics ran for over 25 minutes without
# finishing its first pass (groute_3), so hold waits for the extracted
# parasitics of the ECO stage unless asked for here.
if {$::env(GROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
}
global_route -start_incremental {*}$routing_flags
detailed_placement -max_displacement {2000 400}
global_route -end_incremental {*}$routing_flags -guide_file $out/route.guide -congestion_report_file $out/congestion_final.rpt

# congestion map
# The picture needs the offscreen GUI, so a failure here is reported and the
# routed database is still written.
if {[catch {
  save_image -width 1200 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/congestion.png
} message]} {
  puts "groute: no congestion picture: $message"
}

estimate_parasitics -global_routing
with_output_to_variable summary {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
set report [open $out/timing.rpt w]
puts $report "before repair\n[string trim $before]\n\nafter repair\n[string trim $summary]"
set pointer_outputs [get_pins $::env(NEXT_POINTER_OUTPUTS)]
set release [lindex [find_timing_paths -path_delay max -corner slow -through $pointer_outputs -to [get_pins */addr_in*]] 0]
puts $report [format "release loop slack %.1f ps at %s" [sta::time_sta_ui [$release slack]] [get_full_name [$release pin]]]
close $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $out/worst_path.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $out/worst_hold.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $out/worst_endpoints.rpt

write_db $out/$::env(DESIGN_TOP).odb
