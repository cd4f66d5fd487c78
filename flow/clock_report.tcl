# Clock arrival at the port registers, one corner a session
source $::env(FLOW_DIR)/common.tcl

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set corner $::env(FLOW_CORNERS)

# Port registers are those that an input reaches or an output is reached
# from. The scan and test ports are left out, since in this mode they hold
# constants or go nowhere.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[regsub {\[.*} [get_full_name $port] {}] ni {scan_en test_mode scan_in}} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[regsub {\[.*} [get_full_name $port] {}] ne "scan_out"} {
    lappend outputs $port
  }
}
set registers {}
proc add_register {pin} {
  upvar registers registers
  set inst [$pin instance]
  if {$inst ne "NULL" && ![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    dict set registers [get_full_name $inst] 1
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  add_register [$end pin]
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
  add_register [get_property $end startpoint]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-8s %-8s %6s %8s %8s %8s %8s" corner clock flops min_ps max_ps mean_ps spread_ps]
foreach clock {clk csr_clk} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name]} continue
    lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  if {![llength $latencies]} continue
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $report [format "%-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock [llength $latencies] $low $high $mean [expr {$high - $low}]]
}

# SRAM clock pins against their target
# The target is the mean arrival of the clk registers less the planned
# offset. Each latency is taken midway between the early and late arrival.
set register_latencies {}
set macro_latencies {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  if {[$master isBlock]} {
    lappend macro_latencies [get_full_name $pin] $latency
  } elseif {![string match ICG* [$master getName]]} {
    lappend register_latencies $latency
  }
}
set macro_target [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies] - $::env(MACRO_OFFSET_PS)}]
puts $report [format "%-8s SRAM target %.1f ps (clk register mean less %s ps), %d SRAM pins" $corner $macro_target $::env(MACRO_OFFSET_PS) [expr {[llength $macro_latencies] / 2}]]
foreach {name latency} $macro_latencies {
  puts $report [format "%-8s SRAM %-55s %7.1f ps %+6.1f ps" $corner $name $latency [expr {$latency - $macro_target}]]
}

# clock-pin slew of every register and macro
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "%-8s clock-pin slew at most %.1f ps at %s" $corner $worst $worst_pin]
close $report
