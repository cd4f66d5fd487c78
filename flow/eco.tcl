# ECO on the routed database: repair, then route again what changed
source $::env(FLOW_DIR)/common.tcl

# The scan enable tree is held at 0 in the functional mode, so only the shift
# mode's constraints let repair see its slew (1.6 ns at the tree's upper
# buffers, sign-off's electrical check after the first ECO round).
read_db $::env(DROUTE_DIR)/$::env(DESIGN_TOP).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
load_parasitics
dont_use_cells
set block [ord::get_db_block]
set out $::env(ECO_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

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

# Each constant input gets a tie cell of its own beside it, in place of one
# tie net that runs across the die with 4 ns of slew (sign-off's electrical
# check on droute_2).
repair_tie_fanout -separation 1 [lindex $::env(TIELO_CELL) 0]/[lindex $::env(TIELO_CELL) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIEHI_CELL) 0]/[lindex $::env(TIEHI_CELL) 1]

estimate_parasitics -placement
repair_design

# Timing repair is not done here. On the routed database it stopped on the
# extracted parasitics mixed with estimates for the nets it changes
# (EST-0104), under an incremental global route (RSZ-0074), and after a fresh
# global route in repair_tie_fanout's legalizer (signal 8), so it is left for
# a later round (eco_1).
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
# Global route then gives every net fresh guides, and the router keeps the
# wires that are still there.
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
puts "eco: $touched nets to route again"
global_route -guide_file $out/route.guide -congestion_iterations 100
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

set handle [open $out/drc.rpt]
puts "eco: [regexp -all {violation type} [read $handle]] violations left"
close $handle
write_db $out/$::env(DESIGN_TOP).odb

