# Liberty read-back: a model's port timing against the routed block's, one corner

set side $::env(CHECK_SIDE)
set check_corner $::env(CHECK_CORNER)
set results $::env(CHECK_RESULTS)
set limit $::env(CHECK_LIMIT_PS)

# sampled ports and the clock each is timed against
set inputs {
  in_valid clk  in_data[0] clk  vd_valid clk  vd_pass clk  rst_n clk
  eg_ready clk  eg_credit[0] clk
  axil_awvalid csr_clk  axil_wdata[0] csr_clk  csr_rst_n csr_clk
}
set outputs {
  cr_slot[0] clk  cr_group[0] clk  eg_valid clk  eg_data[0] clk  eg_hdr[0] clk
  axil_rdata[0] csr_clk  axil_bvalid csr_clk  irq csr_clk
}

proc fail {message} {
  puts "CHECK-LIBERTY FAIL: $message"
  exit 1
}

# Every sampled port is timed from or to its clock's edge at the pin, with no
# uncertainty and no derate, because write_timing_model sets port delays and
# derates aside and keeps uncertainty out of its arcs.
proc constrain_ports {inputs outputs} {
  foreach {port clock} $inputs {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  foreach {port clock} $outputs {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  set_clock_uncertainty 0 [all_clocks]
  unset_timing_derate
}

proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return {}
  }
  return [list $slack [get_name [get_property $end endpoint_clock]]]
}

# {latency min max} of each clock's rising edge, with the model's own clock
# tree counted in as write_timing_model counts it
proc insertion {clock} {
  sta::with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock]
  set in_rise 0
  foreach line [split $text \n] {
    if {[string match "rise -> rise*" [string trim $line]]} {
      set in_rise 1
    } elseif {$in_rise && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      return [list $low $high]
    }
  }
  return {}
}

# {name {ps clock}} for every sampled path, empty where no path was found
proc measure {inputs outputs clocks} {
  set found {}
  foreach {port clock} $inputs {
    dict set found "setup from $port" [worst_path -from [get_ports $port] -path_delay max]
    dict set found "hold from $port" [worst_path -from [get_ports $port] -path_delay min]
  }
  foreach {port clock} $outputs {
    dict set found "clock to $port" [worst_path -to [get_ports $port] -path_delay max]
  }
  foreach clock $clocks {
    lassign [insertion $clock] low high
    dict set found "insertion min $clock" [expr {$low eq "" ? {} : [list $low $clock]}]
    dict set found "insertion max $clock" [expr {$high eq "" ? {} : [list $high $clock]}]
  }
  return $found
}

# The early clock-to-output is reported for the notes only, since a Liberty
# arc holds one delay and write_timing_model gives it the late one.
proc early_outputs {outputs} {
  set found {}
  foreach {port clock} $outputs {
    dict set found $port [worst_path -to [get_ports $port] -path_delay min]
  }
  return $found
}

if {$side eq "block"} {
  source $::env(FLOW_DIR)/common.tcl
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)

  # The functional SDC without its driving cells, as the model is written,
  # and without its port delays, which the check sets itself. Its loads stay
  # and go to the model side.
  set file [open $::env(CHECK_SDC)]
  set text [read $file]
  close $file
  regsub -all -line {^[ \t]*(set_driving_cell|set_input_delay|set_output_delay)[ \t].*$} $text {} text
  if {[regexp {set_driving_cell|set_input_delay|set_output_delay} $text]} {
    fail "$::env(CHECK_SDC): a driving cell or port delay is left after the filter"
  }
  set sdc $::env(CHECK_DIR)/block_$check_corner.sdc
  set file [open $sdc w]
  puts $file $text
  close $file
  set ::clock_tree_built 1
  read_sdc $sdc

  set clocks {}
  set sources {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    dict set sources $name [list [get_property $clock period] [get_full_name [lindex [get_property $clock sources] 0]]]
  }
  set loads {}
  foreach {port clock} $outputs {
    dict set loads $port [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  }
  constrain_ports $inputs $outputs
  set block [measure $inputs $outputs $clocks]
  set early [early_outputs $outputs]

  set file [open $results w]
  puts $file [list set clocks $sources]
  puts $file [list set loads $loads]
  puts $file [list set block $block]
  puts $file [list set early $early]
  close $file
  puts "check-liberty: block timed at $check_corner, [dict size $block] paths"
  exit 0
}

# model side: the model as the only cell of a wrapper with the same ports
if {![file readable $results]} {
  fail "$results is missing: the block side did not finish"
}
source $results
set lib_file $::env(CHECK_LIB)
if {![file readable $lib_file]} {
  fail "no model $lib_file"
}
read_liberty $lib_file
set cells [get_lib_cells */*]
if {[llength $cells] != 1} {
  fail "$lib_file holds [llength $cells] cells, not one"
}
set cell [lindex $cells 0]

set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  set range ""
  if {[$port is_bus]} {
    regexp {\[[0-9]+:[0-9]+\]} [$port bus_name] range
  }
  lappend names $name
  lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper $::env(CHECK_DIR)/wrapper_$check_corner.v
set file [open $wrapper w]
puts $file "module model_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  [get_name $cell] u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_wrapper
foreach {port clock} [concat $inputs $outputs] {
  if {![llength [get_ports -quiet $port]]} {
    fail "$::env(CHECK_REVISION) $check_corner: the model has no port $port"
  }
}

dict for {name clock} $clocks {
  lassign $clock period source
  create_clock -name $name -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
dict for {port load} $loads {
  set_load $load [get_ports $port]
}
constrain_ports $inputs $outputs
set model [measure $inputs $outputs [dict keys $clocks]]

# comparison
set failures {}
set largest 0.0
set largest_path ""
puts [format "%-30s %10s %10s %8s" "$::env(CHECK_REVISION) $check_corner" block_ps model_ps diff_ps]
dict for {path value} $block {
  set other [dict get $model $path]
  if {![llength $value]} {
    lappend failures "$path: no path in the block"
    puts [format "%-30s %10s %10s %8s" $path - [lindex $other 0] -]
    continue
  }
  if {![llength $other]} {
    lappend failures "$path: no path in the model"
    puts [format "%-30s %10.1f %10s %8s" $path [lindex $value 0] - -]
    continue
  }
  lassign $value block_ps block_clock
  lassign $other model_ps model_clock
  set difference [expr {abs($model_ps - $block_ps)}]
  puts [format "%-30s %10.1f %10.1f %8.1f" $path $block_ps $model_ps $difference]
  if {$model_clock ne $block_clock} {
    lappend failures "$path: captured by $model_clock in the model and by $block_clock in the block"
  }
  if {$difference > $limit} {
    lappend failures [format "%s: model %.1f ps, block %.1f ps, %.1f ps apart" $path $model_ps $block_ps $difference]
  }
  if {$difference >= $largest} {
    set largest $difference
    set largest_path $path
  }
}

# With a zero output delay the early slack is the early arrival, and the late
# arrival is the period less the late slack.
dict for {port value} $early {
  set late [dict get $model "clock to $port"]
  if {[llength $value] && [llength $late]} {
    lassign $late slack clock
    set period [lindex [dict get $clocks $clock] 0]
    puts [format "note: clock to %s arrives at %.1f ps early in the block, and the model gives only the late %.1f ps" \
      $port [lindex $value 0] [expr {$period - $slack}]]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK-LIBERTY FAIL: $::env(CHECK_REVISION) $check_corner: $failure"
  }
  exit 1
}
puts [format "CHECK-LIBERTY PASS: %s %s, %d paths within %s ps, largest difference %.1f ps (%s)" \
  $::env(CHECK_REVISION) $check_corner [dict size $block] $limit $largest $largest_path]
