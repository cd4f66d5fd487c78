# Slack of the paths that the metal fix changes, one corner a session
source $::env(FLOW_DIR)/common.tcl

read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_spef $::env(TIMING_SPEF)
# after the parasitics, as in sign-off's timing (flow/eco.tcl)
read_sdc $::env(SDC_FUNC)
set corner $::env(FLOW_CORNERS)
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(TIMING_REPORT) w]

proc slack_line {label paths} {
  if {![llength $paths]} {
    error "metal_timing: no path for $label"
  }
  set path [lindex $paths 0]
  return [format "%-24s %8.1f ps at %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# from write_pending, and through the fix's gate where there is one. The
# gate's paths include those from csr_rst_n, which are not asked for with
# -from the port: that search crashed in seedInputArrival (OpenROAD 26Q2).
set pending [get_pins [get_full_name [get_cells $::env(METAL_PENDING_FLOP)]]/CLK]
puts $report [slack_line "from write_pending" [find_timing_paths -path_delay $delay -from $pending]]
if {[llength [get_nets -quiet metal_write_commit_n]]} {
  puts $report [slack_line "through the fix" [find_timing_paths -path_delay $delay -through [get_nets metal_write_commit_n]]]
}
puts $report [slack_line "design" [find_timing_paths -path_delay $delay]]
close $report
report_checks -path_delay $delay -from $pending -fields {slew cap fanout} -digits 1 > [file rootname $::env(TIMING_REPORT)]_pending.rpt
