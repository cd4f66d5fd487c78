# Electrical and setup repair, then detailed placement
source $::env(FLOW_DIR)/common.tcl

read_db $::env(SCAN_DIR)/$::env(DESIGN_TOP).odb
read_sdc $::env(SDC_FUNC)
load_parasitics
dont_use_cells
set block [ord::get_db_block]
set out $::env(PLACE_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# SRAM clock gates
# Each gate goes beside its macro's clock pin. With ideal clocks the gate's
# clock pin would arrive with the macro's, so its lead (the gate's own delay)
# is given as a clock latency on the gate, and the enables are repaired with
# it in place.
source $::env(FLOW_DIR)/macro_gates.tcl
place_macro_gates
foreach {gate macro} [macro_gates] {
  set_clock_latency [expr {-$::env(MACRO_GATE_LEAD_PS)}] [get_pins [$gate getName]/CLK]
  set_clock_latency 0 [get_pins [$macro getName]/clk]
}

# repair at both corners, SLVT only where setup needs it
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100

# Repair buffers on long macro nets can land over a macro, more than the
# default 100 rows from a legal site, so the displacement limit is raised.
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
with_output_to_variable summary {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
set report [open $out/timing.rpt w]
puts $report [string trim $summary]
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $out/worst_endpoints.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $out/worst_path.rpt

# release loop: next-pointer macro outputs to any macro address pin
set pointer_outputs [get_pins $::env(NEXT_POINTER_OUTPUTS)]
set address_pins [get_pins */addr_in*]
report_checks -path_delay max -corner slow -through $pointer_outputs -to $address_pins -digits 1 > $out/release_loop.rpt
set release [lindex [find_timing_paths -path_delay max -corner slow -through $pointer_outputs -to $address_pins] 0]
puts $report [format "release loop slack %.1f ps at %s" [sta::time_sta_ui [$release slack]] [get_full_name [$release pin]]]

# gate enables, lead included
set enables {}
foreach {gate macro} [macro_gates] {
  set enable [get_pins [$gate getName]/ENA]
  lappend enables $enable
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $enable] 0]
  puts $report [format "enable slack %.1f ps at %s (%s, lead %s ps)" [sta::time_sta_ui [$path slack]] \
    [get_full_name $enable] [[$gate getMaster] getName] $::env(MACRO_GATE_LEAD_PS)]
}
close $report
report_checks -path_delay max -corner slow -to $enables -format full_clock_expanded -digits 1 > $out/enable_path.rpt

# cells by Vt
set counts {LVT 0 SLVT 0 other 0}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([$block getDefUnits], 2)}]
  set name [$master getName]
  if {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } else {
    dict incr counts other
  }
}
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
set report [open $out/cells.rpt a]
puts $report [format "cells %d (LVT %d, SLVT %d = %.1f%%, other %d), area %.1f um2" \
  $cells [dict get $counts LVT] [dict get $counts SLVT] $slvt_pct [dict get $counts other] $cell_area]
close $report
report_design_area

write_db $out/$::env(DESIGN_TOP).odb
write_verilog $out/$::env(DESIGN_TOP).v

if {$slvt_pct > $::env(SLVT_LIMIT_PCT)} {
  error [format "place: SLVT is %.1f%% of cells, over %.1f%%" $slvt_pct $::env(SLVT_LIMIT_PCT)]
}
