# Post-route repair round on the routed database, one mode a session
source $::env(FLOW_DIR)/common.tcl

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
# a round's name for its reports: the mode, or the mode and its number
set round [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : $mode}]
set block [ord::get_db_block]
set out $::env(ECO_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

load_parasitics
dont_use_cells

# Cells that the repair leaves as they are keep their places, so only new
# and resized cells move.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# The round routes as the global route stage did: critical nets by slack on
# low-resistance layers (flow/global_route.tcl).
set routing_flags [list -critical_nets_percentage $::env(GROUTE_CRITICAL_PCT) -resistance_aware]
global_route -start_incremental {*}$routing_flags

# A net with pins and no wire is touched, so that the route gives it a guide.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
# A clock tree buffer is dont_touch (protect_clock_tree in flow/common.tcl),
# and odb refuses to reconnect its pins, so its flag is lifted for the touch.
proc touch_unrouted_nets {block} {
  foreach net [unrouted_nets $block] {
    set iterm [lindex [$net getITerms] end]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}
touch_unrouted_nets $block

# Repair on extracted parasitics, with every net that the repair makes or
# changes estimated from its placement on the calibrated wire RC. With the
# SPEF alone a new or changed net was timed with no wire at all (EST-0027,
# "using wire load models", and the kit has none): release_5's functional
# round put a BUFx2 hold buffer on a 33.6 fF wire to a next-pointer SRAM's
# wd_in and read -17 ps after repair, where the flow's extraction of the
# routed result read -268.8 ps and sign-off -268.2 ps (runs/closure_7.rst).
# The estimate comes first and the SPEF then replaces it net by net; the
# touched nets come before it, since a net left invalid before a repair
# starts stops it with EST-0104.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The constraints come after the parasitics, as in sign-off's timing. Their
# port delays count from the register clock pin nearest the mean clock
# arrival, and that pin is chosen when the SDC is read, from the arrivals
# timed then. Read before the SPEF, the choice followed unannotated clock
# nets: on release_11's final database the shift round's session chose a
# pin 257.3 ps into the tree at FF and read axil_wdata[1] to
# u_csr.write_data[1] at +10.0 ps, where sign-off chose one at 245.9 ps and
# read -1.47 ps. With the SPEF first, a session with the fast corner alone
# chose sign-off's pin and read -1.47 ps; one with both corners chose the pin
# nearest the mean at both and read -0.58 ps (runs/hold_1.rst).
# The shift mode's constraints cannot follow the functional ones in one
# session (their input delays name reference pins the first set has timed),
# so each mode has a session of its own.
if {$mode eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
} else {
  read_sdc $::env(SDC_FUNC)
}

with_output_to_variable before {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
# The round repairs slew, capacitance and hold only. Setup is settled before
# the route: on release_5's routed database the functional round with setup
# repair by sizing alone read -89.6 ps and -8.07 ns after its route, and
# without it -94.9 ps and -5.74 ns, against -91.0 ps and -7.21 ns before the
# round (the flow's extraction each time); with buffering as well it read
# -175.7 ps, the new buffers' wires being longer than their estimates
# (runs/closure_7.rst).
if {$mode eq "func"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  repair_design
}

# loads still over the slew limit
# repair_design judges a net by its estimate, which follows the pins'
# placement, so a net whose routed wire detours stays over the limit: on
# release_6 net25636, with 80 um between its pins, was routed over 257 um
# with 118 vias, gave 486 ps at _50638_/A2 against 320, and repair_design
# left it so in two rounds (runs/closure_8.rst). Each such net gets a buffer
# halfway between its driver and the loads that are over the limit, and the
# buffer drives those loads; the route then takes both halves afresh.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
proc split_slew_nets {block cell round} {
  set groups {}
  foreach name [slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco: slew load $name is not in the design"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "eco: slew load $name is not a cell pin"
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict lappend groups [$net getName] [list $iterm $pin]
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set count 0
  foreach netname [dict keys $groups] {
    set loads [dict get $groups $netname]
    set net [$block findNet $netname]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      puts "eco: slew net $netname has no cell driver, left as it is"
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set sx 0.0; set sy 0.0
    set pins {}
    foreach load $loads {
      lassign $load iterm pin
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set n [llength $loads]
    set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
    incr count
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name slew_${round}_$count -net_name slew_${round}_net_$count
    puts [format "eco: slew net %s, %d loads, buffer at (%.1f, %.1f)" $netname $n $x $y]
  }
  return $count
}
puts "eco: $round, [split_slew_nets $block $::env(SLEW_SPLIT_CELL) $round] nets split for slew"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)

# Each constant input gets a tie cell of its own beside it, in place of one
# tie net that runs across the die with 4 ns of slew (sign-off's electrical
# check on droute_2). The ties come after the incremental route has started,
# since a net made before it gets no guide and is never routed (release_1,
# one open tie net), and after the SPEF and the repair: made before the SPEF
# is read, they leave it naming the tie net and tie cells that they replace
# (STA-1650, STA-1648), which the stage's check on constraints rejects.
repair_tie_fanout -separation 1 [lindex $::env(TIELO_CELL) 0]/[lindex $::env(TIELO_CELL) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIEHI_CELL) 0]/[lindex $::env(TIEHI_CELL) 1]
touch_unrouted_nets $block

set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, removed, moved or resized lose their wires.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr touched
    continue
  }
  set changed [expr {![dict exists $pin_counts [$net getName]] || [dict get $pin_counts [$net getName]] != [llength [$net getITerms]]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: $round, $touched nets to route again"
global_route -end_incremental {*}$routing_flags -guide_file $out/$round.guide

# every signal net on the guides
# The router can stop with DRT-1231 on a pin of an untouched net beside the
# new cells (closure_1, shift round, after 7,485 hold buffers). When a round
# changes many nets, every signal wire other than the clock tree's goes, and
# the router works from the guides of the global route.
proc drop_signal_wires {block} {
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}
if {$touched > $::env(ECO_REROUTE_ALL_NETS)} {
  puts "eco: $round, [drop_signal_wires $block] signal nets routed again from the guides"
}

if {[catch {detailed_route -output_drc $out/$round.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1} message]} {
  puts "eco: $round, detailed route stopped ($message), [drop_signal_wires $block] signal nets routed again from the guides"
  detailed_route -output_drc $out/$round.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}

set open [unrouted_nets $block]
if {[llength $open]} {
  error "eco: $round, [llength $open] nets with pins have no wire, [[lindex $open 0] getName] first"
}

set handle [open $out/$round.drc.rpt]
puts "eco: $round, [regexp -all {violation type} [read $handle]] violations left"
close $handle
set report [open $out/$round.timing.rpt w]
puts $report "$round: $mode mode on extracted parasitics before repair\n[string trim $before]"
close $report
write_db $::env(ECO_OUTPUT)
