# Setup and hold of a routed database on one SPEF, as a post-route round
# reads it before repair (make routed-timing ROUTED_ODB=... ROUTED_SPEF=...):
# WNS, TNS, hold endpoints below 0 to 15 ps by kind (SRAM pins, scan inputs,
# other register and macro inputs, ports),
# setup endpoints below 0 and the release loop's slack.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
load_parasitics
read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)
# after the parasitics, as in sign-off's timing (flow/eco.tcl)
read_sdc $::env(SDC_FUNC)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
# Hold endpoints below each margin, by kind of endpoint: the tree stage
# repairs to HOLD_MARGIN_PS on its estimate and the post-route rounds to
# ECO_HOLD_MARGIN_PS on the extraction.
set margins {0 3 5 8 10 15}
set paths [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max [lindex $margins end]]
set counts {}
foreach p $paths {
  set slack [get_property $p slack]
  set pin [get_full_name [get_property $p endpoint]]
  if {[string match *u_macro* $pin]} {
    set kind sram
  } elseif {[string match */SI $pin]} {
    set kind scan
  } elseif {[string match */* $pin]} {
    set kind data
  } else {
    set kind port
  }
  foreach margin $margins {
    if {$slack < $margin} {
      dict incr counts "$kind $margin"
      dict incr counts "all $margin"
    }
  }
}
foreach kind {all sram scan data port} {
  set row {}
  foreach margin $margins {
    lappend row "<$margin: [expr {[dict exists $counts "$kind $margin"] ? [dict get $counts "$kind $margin"] : 0}]"
  }
  puts "hold endpoints ($kind) [join $row {, }]"
}
set setup [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 0.0]
puts "setup endpoints below 0: [llength $setup]"
set pointer_outputs [get_pins $::env(NEXT_POINTER_OUTPUTS)]
set release [lindex [find_timing_paths -path_delay max -corner slow -through $pointer_outputs -to [get_pins */addr_in*]] 0]
puts [format "release loop slack %.1f ps" [sta::time_sta_ui [$release slack]]]
report_checks -path_delay min -corner fast -digits 1 -format full_clock_expanded
