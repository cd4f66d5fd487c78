# Setup and hold of a routed database on one SPEF, as a post-route round
# reads it before repair (make routed-timing ROUTED_ODB=... ROUTED_SPEF=...):
# WNS, TNS, hold endpoints below 0 and 15 ps (and how many on SRAM pins),
# setup endpoints below 0 and the release loop's slack.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics
read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach margin {0.0 15.0} {
  set paths [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $margin]
  set sram 0
  foreach p $paths { if {[string match *u_macro* [get_full_name [get_property $p endpoint]]]} { incr sram } }
  puts "hold endpoints below $margin ps: [llength $paths], on SRAM pins $sram"
}
set setup [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 0.0]
puts "setup endpoints below 0: [llength $setup]"
set pointer_outputs [get_pins $::env(NEXT_POINTER_OUTPUTS)]
set release [lindex [find_timing_paths -path_delay max -corner slow -through $pointer_outputs -to [get_pins */addr_in*]] 0]
puts [format "release loop slack %.1f ps" [sta::time_sta_ui [$release slack]]]
report_checks -path_delay min -corner fast -digits 1 -format full_clock_expanded
