# CSR reset race fixed in metal: spare gates rewired on the signed-off base
source $::env(FLOW_DIR)/common.tcl

read_db $::env(METAL_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(METAL_OUT_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The incremental route starts before any edit. A net made before it gets no
# guide, and the router left the fix's two new nets open with no violation
# reported (release_11's first metal stage, LVS opens at sign-off).
global_route -start_incremental -critical_nets_percentage $::env(GROUTE_CRITICAL_PCT) -resistance_aware

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# start state, for the check at the end
set start_cells {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# write_pending and its polarity
# The flop has only QN. With csr_rst_n held at 0 its next state is 0, so the
# value that constant propagation gives at D tells whether QN carries
# write_pending or its complement.
set pending ""
foreach inst [$block getInsts] {
  if {[string match $::env(METAL_PENDING_FLOP) [string map {\\ ""} [$inst getName]]]} {
    lappend pending $inst
  }
}
if {[llength $pending] != 1} {
  error "metal: [llength $pending] instances match $::env(METAL_PENDING_FLOP)"
}
set pending_name [$pending getName]
set_case_analysis 0 [get_ports csr_rst_n]
set d_value [sta::pin_sim_logic_value [get_pins $pending_name/D]]
unset_case_analysis [get_ports csr_rst_n]
switch -- $d_value {
  0 { set qn_true 0 }
  1 { set qn_true 1 }
  default { error "metal: D of $pending_name is '$d_value' with csr_rst_n at 0" }
}
set pending_net [[$pending findITerm QN] getNet]
puts "metal: $pending_name, QN [expr {$qn_true ? "is" : "is the complement of"}] write_pending on [$pending_net getName]"

# loads that move to the gated net: every functional load, while the scan
# path (SI of the next flop, or buffers that lead only to SI pins) stays
proc load_kind {iterm} {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return functional
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return functional
  }
  set kinds {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend kinds [load_kind $load]
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] != 1} {
    error "metal: buffer [$inst getName] drives both the scan path and functional loads"
  }
  return [lindex $kinds 0]
}
set moved {}
foreach iterm [$pending_net getITerms] {
  if {[$iterm isInputSignal] && [load_kind $iterm] eq "functional"} {
    lappend moved $iterm
  }
}
if {![llength $moved]} {
  error "metal: write_pending has no functional load"
}

# the pin's own net
# csr_rst_n reaches the handshake flops through its input buffer and the hold
# buffers of the repair, and those nets are the pin's. The gate takes the one
# that feeds write_pending's own next state, so its arrival is that of the
# handshake flops, which meet hold.
set pin_nets {}
set front [list [[$block findBTerm csr_rst_n] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    dict set pin_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set front $next
}
set reset_net ""
set front [list [[$pending findITerm D] getNet]]
for {set depth 0} {$depth < 4 && $reset_net eq ""} {incr depth} {
  set next {}
  foreach net $front {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input_net [$iterm getNet]
      if {[dict exists $pin_nets [$input_net getName]]} {
        set reset_net $input_net
        break
      }
      lappend next $input_net
    }
    if {$reset_net ne ""} break
  }
  set front $next
}
if {$reset_net eq ""} {
  error "metal: no net of csr_rst_n within four gates of write_pending's D"
}
puts "metal: csr_rst_n taken from [$reset_net getName], one of [dict size $pin_nets] nets of the pin"

# spare island
# The CSR island nearest the moved loads gives the gates.
set handle [open $::env(METAL_SPARE_LIST)]
set csr_islands {}
foreach line [lrange [split [read $handle] \n] 1 end] {
  if {[lindex $line 4] eq "csr" && [regexp {^(spare_[0-9]+)_tie$} [lindex $line 0] -> prefix]} {
    lappend csr_islands $prefix
  }
}
close $handle
set sum_x 0
set sum_y 0
foreach iterm $moved {
  lassign [centre [$iterm getInst]] x y
  incr sum_x $x
  incr sum_y $y
}
set load_x [expr {$sum_x / [llength $moved]}]
set load_y [expr {$sum_y / [llength $moved]}]
set island ""
set best 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_tie$} $name -> prefix] || [lsearch $csr_islands $prefix] < 0} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
  if {$island eq "" || $distance < $best} {
    set island $prefix
    set best $distance
  }
}
if {$island eq ""} {
  error "metal: none of the CSR islands of $::env(METAL_SPARE_LIST) is in the database"
}
puts [format "metal: island %s, %.1f um from the centre of %d loads" $island [expr {$best / double($dbu)}] [llength $moved]]

proc take_spare {class} {
  global block island used
  foreach inst [$block getInsts] {
    if {[string match ${island}_${class}_* [$inst getName]] && [lsearch $used $inst] < 0} {
      lappend used $inst
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
      return $inst
    }
  }
  error "metal: island $island has no free $class"
}

proc connect_output {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm Y] connect $net
  return $net
}

# The spares and their tie net are dont_touch, which also bars rewiring, so
# the flag is lifted for the change and set again after it.
set tie_net [$block findNet ${island}_tie_net]
$tie_net setDoNotTouch 0

# the gate
# write_commit = write_pending & csr_rst_n, built from an inverter and a
# NAND2, and given to the loads in the polarity they take.
set used {}
set reset_input $reset_net
for {set index 0} {$index < $::env(METAL_HOLD_BUFFERS)} {incr index} {
  set buffer [take_spare buffer]
  [$buffer findITerm A] connect $reset_input
  set reset_input [connect_output $buffer metal_reset_delay_$index]
}
set inverter [take_spare inverter]
set nand [take_spare nand]
if {$qn_true} {
  # QN = write_pending: the loads take write_commit, the inverter after the NAND
  [$nand findITerm A] connect $pending_net
  [$nand findITerm B] connect $reset_input
  set nand_net [connect_output $nand metal_write_commit_n]
  [$inverter findITerm A] connect $nand_net
  set gated_net [connect_output $inverter metal_write_commit]
} else {
  # QN = ~write_pending: the loads take ~write_commit, the inverter ahead
  [$inverter findITerm A] connect $pending_net
  set inverter_net [connect_output $inverter metal_write_pending]
  [$nand findITerm A] connect $inverter_net
  [$nand findITerm B] connect $reset_input
  set gated_net [connect_output $nand metal_write_commit_n]
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $gated_net
}

foreach inst $used {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# spares used, and every net they touch
set list [open $out/spares_used.txt w]
foreach inst $used {
  lassign [centre $inst] x y
  puts $list [format "%-28s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $list
set touched [list $pending_net $reset_net $tie_net]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
}
set by_name {}
foreach net $touched {
  dict set by_name [$net getName] $net
}
set touched [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
puts "metal: [llength $used] spares used, [llength $moved] loads moved, [llength $touched] nets to route"

# wires of every other net, to see that the router left them alone
proc wire_signature {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
}
set wires_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# Only the touched nets lose their wires. No filler, tie or repair step runs,
# and no cell is placed, so the base layers stay as signed off.
set routed [open $out/nets_routed.txt w]
foreach net $touched {
  puts $routed [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $routed
global_route -end_incremental -critical_nets_percentage $::env(GROUTE_CRITICAL_PCT) -resistance_aware
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

set handle [open $out/drc.rpt]
puts "metal: [regexp -all {violation type} [read $handle]] violations left"
close $handle

# every touched net routed, with a guide behind its wire
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    error "metal: net [$net getName] has no wire after the route"
  }
}
set guided 0
foreach net $touched {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided != [llength $touched]} {
  error "metal: [expr {[llength $touched] - $guided}] of the touched nets had no guide"
}

set touched_names [lmap net $touched {$net getName}]
set moved_wires {}
dict for {name signature} $wires_before {
  set net [$block findNet $name]
  if {[lsearch -exact $touched_names $name] < 0 && $net ne "NULL" && [wire_signature $net] ne $signature} {
    lappend moved_wires $name
  }
}
set handle [open $out/nets_moved.txt w]
puts $handle [join $moved_wires \n]
close $handle
puts "metal: [llength $touched] nets routed again, wires of [llength $moved_wires] other nets changed by the router"

# the base layers, checked here before sign-off checks them again
set changed 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    puts "metal: cell $name differs from the base"
    incr changed
  }
}
if {$changed || [dict size $start_cells] != [llength [$block getInsts]]} {
  error "metal: $changed cells differ from the base, [llength [$block getInsts]] cells against [dict size $start_cells]"
}
puts "metal: every cell of the base in place"

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
write_verilog $out/$::env(DESIGN_TOP).v
