# Release loop and credit path slack of a routed database, at the slow corner
source $::env(FLOW_DIR)/common.tcl

read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set report [open $::env(TIMING_REPORT) w]

# parasitics
# A SPEF is read where one is given, otherwise the layout is extracted here
# with the platform's rules.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  puts $report "parasitics: $::env(TIMING_SPEF)"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(TIMING_REPORT)].spef
  write_spef $spef
  read_spef $spef
  puts $report "parasitics: extracted with rcx_patterns.rules"
}

proc slack_line {label paths} {
  if {![llength $paths]} {
    error "eco_timing: no path for $label"
  }
  set path [lindex $paths 0]
  return [format "%-22s %8.1f ps at %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# release loop: next-pointer macro outputs to any macro address pin
set pointer_outputs [get_pins $::env(NEXT_POINTER_OUTPUTS)]
set address_pins [get_pins */addr_in*]
puts $report [slack_line "release loop" [find_timing_paths -path_delay max -corner slow -through $pointer_outputs -to $address_pins]]

# credit path: into the data pins of the registers behind the cr_slot ports
set credit_pins {}
foreach cell [get_fanin -to [get_ports cr_slot*] -startpoints_only -only_cells -flat] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend credit_pins $pin
    }
  }
}
if {[llength $credit_pins] != 8} {
  error "eco_timing: [llength $credit_pins] credit registers found, not 8"
}
puts $report [slack_line "credit path" [find_timing_paths -path_delay max -corner slow -to $credit_pins]]

# Grant to the credit registers and to the counters, through the base's grant
# drivers, which stay in the revision ahead of its new AND.
if {[info exists ::env(TIMING_GRANTS)] && $::env(TIMING_GRANTS) ne ""} {
  set grants [get_pins $::env(TIMING_GRANTS)]
  puts $report [slack_line "grant to credit" [find_timing_paths -path_delay max -corner slow -through $grants -to $credit_pins]]
  puts $report [slack_line "grant to counters" [find_timing_paths -path_delay max -corner slow -through $grants]]
}

# anything through the revision's own gates
if {[info exists ::env(TIMING_THROUGH)] && $::env(TIMING_THROUGH) ne ""} {
  set through [get_pins $::env(TIMING_THROUGH)]
  puts $report [slack_line "through new gates" [find_timing_paths -path_delay max -corner slow -through $through]]
}

with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
puts $report [string trim $summary]
close $report

set detail [file rootname $::env(TIMING_REPORT)]
report_checks -path_delay max -corner slow -to $credit_pins -fields {slew cap fanout} -digits 1 > ${detail}_credit.rpt
if {[info exists grants]} {
  report_checks -path_delay max -corner slow -through $grants -fields {slew cap fanout} -digits 1 > ${detail}_grant.rpt
}
