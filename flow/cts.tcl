# Timing repair on the built trees, setup and hold at both corners
source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESTITCH_DIR)/$::env(DESIGN_TOP).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics
dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(CTS_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# midway between the late arrival at the slow corner and the early one at
# the fast corner, over the pins
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# SRAM clock buffers
# Each macro's clock pin is on the net above its nearest register leaf and
# gets a buffer of its own beside that leaf's buffer. The tree net then
# carries a short stub, and the buffer drives the long wire to the macro's
# pin, which sits up to 90 um away on the macro's edge.
set tree_cell [lindex $::env(CLOCK_TREE_CELL) 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer beside [$inst getName]/clk"
  }
  insert_buffer -buffer_cell $tree_cell -load_pins [get_pins [$inst getName]/clk] \
    -buffer_name clk_macro_buffer_[$inst getId] -location [list [expr {$best_x / double($dbu)}] [expr {$best_y / double($dbu)}]]
}

# long leaf wires
# The builder clusters a sparse gated net by load, so one leaf buffer can
# drive flops 80 um away with over 100 ps of slew (cts_2). Flops more than
# LEAF_REACH_UM from their driver get a buffer for each square of that size
# that holds some of them, at their centre.
set reach [expr {$::env(LEAF_REACH_UM) * $dbu}]
set leaf_nets {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend leaf_nets [[$clock_pin getNet] getName] $inst
}
set split 0
dict for {net_name flops} $leaf_nets {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $x $y $flop]
    }
  }
  set groups {}
  foreach member $far {
    lassign $member x y
    dict lappend groups [list [expr {$x / $reach}] [expr {$y / $reach}]] $member
  }
  dict for {key group} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]) / $dbu}]
    set pins {}
    foreach member $group {
      lappend pins [get_pins "[[lindex $member 2] getName]/CLK"]
    }
    incr split
    insert_buffer -buffer_cell $tree_cell -load_pins $pins -buffer_name clk_reach_buffer_$split -location [list $x $y]
  }
}
puts "cts: $split buffers for flops beyond $::env(LEAF_REACH_UM) um of their leaf driver"

# csr_clk to the latency of clk at the east end
# Buffers go between the csr_clk pin and the clock mux until the CSR flops
# are clocked no earlier than the clk flops in the east eighth of the die.
set die [$block getDieArea]
set east_x [expr {[$die xMax] - [$die dx] / 8}]
set east_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 0] > $east_x} {
    lappend east_pins $pin
  }
}
set csr_pins [all_registers -clock csr_clk -clock_pins]
set east_latency [mean_latency $east_pins]
set mux_input [get_pins $::env(CSR_CLOCK_MUX)/A1]
set mux_box [[$block findInst $::env(CSR_CLOCK_MUX)] getBBox]
set delay_cell [lindex $::env(CSR_DELAY_CELL) 0]
set added 0
while {[mean_latency $csr_pins] < $east_latency - $::env(CSR_BALANCE_PS) && $added < 40} {
  incr added
  insert_buffer -buffer_cell $delay_cell -load_pins $mux_input -buffer_name csr_clk_delay_$added \
    -location [list [expr {[$mux_box xMax] / double($dbu) + 1.0}] [expr {[$mux_box yMin] / double($dbu)}]]
}
set balance [format "csr_clk balance: %d %s, CSR mean %.1f ps, clk east mean %.1f ps (%d flops)" \
  $added $delay_cell [mean_latency $csr_pins] $east_latency [llength $east_pins]]
puts "cts: $balance"

# The port budgets follow the built tree, so the constraints are read again.
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

with_output_to_variable before {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
with_output_to_variable after {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
set report [open $out/timing.rpt w]
puts $report "before repair\n[string trim $before]\n\nafter repair\n[string trim $after]\n\n$balance"
set pointer_outputs [get_pins $::env(NEXT_POINTER_OUTPUTS)]
set address_pins [get_pins */addr_in*]
set release [lindex [find_timing_paths -path_delay max -corner slow -through $pointer_outputs -to $address_pins] 0]
puts $report [format "release loop slack %.1f ps at %s" [sta::time_sta_ui [$release slack]] [get_full_name [$release pin]]]
close $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $out/worst_path.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $out/worst_hold.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $out/worst_endpoints.rpt
report_clock_skew -digits 1 > $out/skew.rpt
report_design_area

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
