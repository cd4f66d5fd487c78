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

# SRAM clock gates
# Each macro's gate replaces the buffer that release 1.1 put at the pin. The
# gates leave the register balance below and are balanced to a target of
# their own.
source $::env(FLOW_DIR)/macro_gates.tcl
set macro_pairs [macro_gates]
set macro_gate_names {}
foreach {gate macro} $macro_pairs {
  dict set macro_gate_names [$gate getName] 1
}

# long leaf wires
# The builder clusters a sparse gated net by load, so one leaf buffer can
# drive flops 80 um away with over 100 ps of slew (cts_2). Flops more than
# LEAF_REACH_UM from their driver get a buffer for each square of that size
# that holds some of them, at their centre.
# A spare flop sits in an island on its own, up to 20 um from any other
# flop, and joins the nearest leaf (flow/cts_tree.tcl). In release_15 the
# four worst clock pins at TT, 57.4 to 60.2 ps against the limit of 60, were
# spare flops 46 to 60 um from their leaf driver, so spare flops get a reach
# buffer beyond SPARE_REACH_UM (runs/clocks_2.rst). A leaf of spares alone
# does not set the balance target below.
set tree_cell [lindex $::env(CLOCK_TREE_CELL) 0]
set reach [expr {$::env(LEAF_REACH_UM) * $dbu}]
set spare_reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set leaf_nets {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend leaf_nets [[$clock_pin getNet] getName] $inst
}

# wide leaves
# In release_13 one leaf buffer sat 47 um east of its west-edge flops, which
# read up to 73 ps of slew at TT. A tree buffer whose farthest flop lies over
# LEAF_CENTRE_UM away is moved to the centre of its flops. A buffer that also
# drives tree buffers stays put: release_18 moved clkbuf_3_6_0_clk_regs 47 um
# to its two flops, which made the leaves below it up to 75 ps late and raised
# the leaf balance target from about 488 to 555 ps (runs/release_18.rst).
set centre [expr {$::env(LEAF_CENTRE_UM) * $dbu}]
set centred 0
dict for {net_name flops} $leaf_nets {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  if {$trunk} continue
  lassign [$driver getLocation] driver_x driver_y
  set farthest 0
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$farthest <= $centre} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $driver setLocation $x $y
  incr centred
  puts [format "cts: %s moved %.1f um to the centre of its %d flops, farthest was %.1f um" [$driver getName] \
    [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [llength $flops] [expr {$farthest / double($dbu)}]]
}
puts "cts: $centred leaf buffers moved to the centre of their flops"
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
    set limit [expr {[string match spare_*_flop [$flop getName]] ? $spare_reach : $reach}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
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
puts "cts: $split buffers for flops beyond $::env(LEAF_REACH_UM) um of their leaf driver, spare flops beyond $::env(SPARE_REACH_UM) um"

# leaf balance
# The builder balances the gates' clock pins as one tree and the free flops
# as another, and each gate then adds its own delay, so leaves can differ by
# over 100 ps. Every leaf net that clocks registers is measured by the mean
# arrival of the registers below it, and a leaf that is early
# against the target gets delay buffers in front of all its loads, in passes
# until it is within LEAF_BALANCE_PS. The target is fixed at the first pass,
# because leaves raised past it would otherwise drag it up.
proc tree_leaves {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set sinks {}
      set direct {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          lappend sinks $iterm
          lappend direct $iterm
        } elseif {[dict exists $::macro_gate_names [$inst getName]]} {
          continue
        } elseif {[string match ICG* [$master getName]]} {
          lappend direct $iterm
          foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$gated isOutputSignal]} {
              lappend sinks $gated
            }
          }
        } elseif {[string match BUF* [$master getName]]} {
          set driven [[$inst findITerm Y] getNet]
          if {$driven ne "NULL"} {
            lappend next $driven
          }
        }
      }
      if {[llength $sinks]} {
        lappend leaves [list $net $sinks $direct]
      }
    }
    set front $next
  }
  return $leaves
}
proc sink_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
proc leaf_means {root} {
  set means {}
  foreach leaf [tree_leaves $root] {
    lassign $leaf net sinks direct
    set sum 0.0
    set spares 1
    foreach iterm $sinks {
      set sum [expr {$sum + [sink_arrival $iterm]}]
      if {![string match spare_*_flop [[$iterm getInst] getName]]} {
        set spares 0
      }
    }
    lappend means [list $net [expr {$sum / [llength $sinks]}] $direct $spares]
  }
  return $means
}
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set clock_net [$block findNet clk]
set balance_cell [lindex $::env(BALANCE_CELL) 0]
set tolerance $::env(LEAF_BALANCE_PS)
set added 0
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  set means [leaf_means $clock_net]
  # A leaf of spare flops alone does not set the target: far spares sit
  # behind reach buffers of their own and came out 60 ps after every other
  # leaf, which raised the target and cost 750 balance buffers (spares_1).
  if {$pass == 0} {
    set counted {}
    foreach leaf $means {
      if {![lindex $leaf 3]} {
        lappend counted [lindex $leaf 1]
      }
    }
    set target [quantile $counted $::env(LEAF_TARGET_QUANTILE)]
  }
  set early {}
  foreach leaf $means {
    if {[lindex $leaf 1] < $target - $tolerance} {
      lappend early $leaf
    }
  }
  puts [format "cts: leaf balance pass %d, %d leaves, target %.1f ps, %d early, spread %.1f to %.1f ps" $pass [llength $means] \
    $target [llength $early] [tcl::mathfunc::min {*}[lmap leaf $means {lindex $leaf 1}]] [tcl::mathfunc::max {*}[lmap leaf $means {lindex $leaf 1}]]]
  if {![llength $early]} break
  foreach leaf $early {
    lassign $leaf net mean direct
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads [lmap iterm $direct {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lassign [$driver getLocation] x y
    incr added
    insert_buffer -buffer_cell $balance_cell -load_pins $loads -buffer_name clk_balance_buffer_$added \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

}
set leaf_report "leaf balance: $added $balance_cell, target [format %.1f $target] ps, [llength $early] leaves still early"
puts "cts: $leaf_report"

# SRAM branches to their own target
# A macro is measured at its clock pin, behind its gate. One that is late
# is tapped one tree level higher, and one that is early gets delay buffers
# in front of its gate, beside it, until it is within LEAF_BALANCE_PS.
set macro_target [expr {$target - $::env(MACRO_OFFSET_PS)}]
proc macro_arrival {macro} {
  return [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
}
set raised 0
foreach {gate macro} $macro_pairs {
  estimate_parasitics -placement
  if {[macro_arrival $macro] <= $macro_target + $tolerance} continue
  set tap [[$gate findITerm CLK] getNet]
  set driver ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set upper [[$driver findITerm A] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $upper
  incr raised
  puts [format "cts: %s tapped up from %s to %s" [$gate getName] [$tap getName] [$upper getName]]
}
set macro_added 0
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  set early {}
  foreach {gate macro} $macro_pairs {
    if {[macro_arrival $macro] < $macro_target - $tolerance} {
      lappend early $gate
    }
  }
  puts [format "cts: SRAM balance pass %d, target %.1f ps, %d early" $pass $macro_target [llength $early]]
  if {![llength $early]} break
  foreach gate $early {
    lassign [$gate getLocation] x y
    incr macro_added
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins [$gate getName]/CLK] -buffer_name clk_macro_balance_buffer_$macro_added \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
estimate_parasitics -placement
set late 0
set macro_lines {}
foreach {gate macro} $macro_pairs {
  set arrival [macro_arrival $macro]
  if {$arrival > $macro_target + $tolerance} {
    incr late
  }
  lappend macro_lines [format "SRAM %s at %.1f ps, %+.1f ps from its target, gate %s on %s" [$macro getName] $arrival \
    [expr {$arrival - $macro_target}] [[$gate getMaster] getName] [[[$gate findITerm CLK] getNet] getName]]
}
set macro_report [format "SRAM balance: %d %s, %d taps raised, target %.1f ps (offset %s ps), %d still early, %d late" \
  $macro_added $balance_cell $raised $macro_target $::env(MACRO_OFFSET_PS) [llength $early] $late]
puts "cts: $macro_report"

# csr_clk to the mean latency of clk
# Buffers go between the csr_clk pin and the clock mux until the CSR flops
# are clocked no earlier than the clk registers on the whole.
set clk_pins [all_registers -clock clk -clock_pins]
set csr_pins [all_registers -clock csr_clk -clock_pins]
set clk_latency [mean_latency $clk_pins]
set mux_input [get_pins $::env(CSR_CLOCK_MUX)/A1]
set mux_box [[$block findInst $::env(CSR_CLOCK_MUX)] getBBox]
set delay_cell [lindex $::env(CSR_DELAY_CELL) 0]
set added 0
while {[mean_latency $csr_pins] < $clk_latency - $::env(CSR_BALANCE_PS) && $added < 40} {
  incr added
  insert_buffer -buffer_cell $delay_cell -load_pins $mux_input -buffer_name csr_clk_delay_$added \
    -location [list [expr {[$mux_box xMax] / double($dbu) + 1.0}] [expr {[$mux_box yMin] / double($dbu)}]]
}
set balance [format "csr_clk balance: %d %s, CSR mean %.1f ps, clk mean %.1f ps (%d registers)" \
  $added $delay_cell [mean_latency $csr_pins] $clk_latency [llength $clk_pins]]
puts "cts: $balance"

# test clock of the CSR flops
# The mux's clk input joins the clk tree net whose arrival plus the CSR
# subtree's latency (mux to CSR flops, measured on csr_clk) comes closest to
# the clk registers' mean, weighing 1 ps for each um of extra wire, so that
# the CSR flops shift with the core in the shift mode.
set mux [$block findInst $::env(CSR_CLOCK_MUX)]
set subtree [expr {[mean_latency $csr_pins] - ([get_property $mux_input arrival_max_rise] + [get_property $mux_input arrival_min_rise]) / 2.0}]
set wanted [expr {$clk_latency - $subtree}]
lassign [$mux getLocation] mux_x mux_y
set best ""
set front [list $clock_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driven [[[$iterm getInst] findITerm Y] getNet]
        if {$driven ne "NULL"} {
          lappend next $driven
        }
      }
    }
    if {$driver eq ""} continue
    set pin [get_pins "[[$driver getInst] getName]/Y"]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    lassign [[$driver getInst] getLocation] x y
    set score [expr {abs($arrival - $wanted) + (abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_arrival $arrival
    }
  }
  set front $next
}
[$mux findITerm B1] connect $best
set test_clock [format "test clock: mux input on %s at %.1f ps, CSR subtree %.1f ps, wanted %.1f ps" [$best getName] $best_arrival $subtree $wanted]
puts "cts: $test_clock"

# The tree is balanced: no repair below may resize or swap its buffers.
set guarded [protect_clock_tree]

# The port budgets follow the built tree, so the constraints are read again.
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

with_output_to_variable before {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# test_mode and scan_en are held by case analysis here, so their nets would
# get no repair (869 ps of slew on test_mode at sign-off, signoff_1). They are
# freed for repair_design alone.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# reports
estimate_parasitics -placement
with_output_to_variable after {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
set report [open $out/timing.rpt w]
puts $report "before repair\n[string trim $before]\n\nafter repair\n[string trim $after]\n\n$leaf_report\n$macro_report\n$balance\n$test_clock\nclock tree guard: $guarded buffers dont_touch"
set pointer_outputs [get_pins $::env(NEXT_POINTER_OUTPUTS)]
set address_pins [get_pins */addr_in*]
set release [lindex [find_timing_paths -path_delay max -corner slow -through $pointer_outputs -to $address_pins] 0]
puts $report [format "release loop slack %.1f ps at %s" [sta::time_sta_ui [$release slack]] [get_full_name [$release pin]]]
set enables {}
foreach {gate macro} $macro_pairs {
  set enable [get_pins [$gate getName]/ENA]
  lappend enables $enable
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $enable] 0]
  puts $report [format "enable slack %.1f ps at %s" [sta::time_sta_ui [$path slack]] [get_full_name $enable]]
}
puts $report [join $macro_lines \n]
close $report
report_checks -path_delay max -corner slow -to $enables -format full_clock_expanded -digits 1 > $out/enable_path.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $out/worst_path.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $out/worst_hold.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $out/worst_endpoints.rpt
report_clock_skew -digits 1 > $out/skew.rpt
report_design_area

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
