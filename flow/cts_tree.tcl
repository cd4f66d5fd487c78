# Clock trees from the clk pin and the CSR clock mux
source $::env(FLOW_DIR)/common.tcl

read_db $::env(PLACE_DIR)/$::env(DESIGN_TOP).odb
read_sdc $::env(SDC_FUNC)
load_parasitics
dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, so their pins are taken off and joined to the register
# tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no clock pin on a net"
  }
  lappend macro_clocks $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# trees
# The builder starts at the clk pin on the west edge and runs an unloaded
# root wire to the centre of the sinks, where its balanced tree begins. The
# clock gates' and the clock mux's nets are found and balanced by the builder
# itself, since naming them in -clk_nets leaves the gated branches
# unbalanced against the free ones.
estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $::env(CLOCK_TREE_CELL) 0] -buf_list [lindex $::env(CLOCK_TREE_CELL) 0] \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set clock_net [$block findNet clk]

# SRAM clock pins beside the nearest leaf of the register tree
# A leaf is a tree buffer's net that clocks flops, outside any clock gate.
# Each SRAM gets a buffer of its own at the timing stage, so its pin joins
# the net that drives the leaf buffer, and the SRAM is clocked with the
# leaf's flops rather than one buffer later.
set leaves {}
set front [list $clock_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set clocks_flops 1
      } elseif {[string match BUF* $master]} {
        # the tree builder's dummy loads drive no net
        set driven_net [[$inst findITerm Y] getNet]
        if {$driven_net ne "NULL"} {
          lappend next $driven_net
        }
      }
    }
    if {$clocks_flops && $net ne $clock_net} {
      lappend leaves $net
    }
  }
  set front $next
}
if {![llength $leaves]} {
  error "cts: no leaf of the register tree found"
}
foreach {iterm net_name} $macro_clocks {
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    foreach pin [$leaf getITerms] {
      if {![$pin isOutputSignal]} continue
      lassign [[$pin getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  foreach pin [$best getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf_buffer [$pin getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $iterm connect $parent
  puts [format "cts: %s/clk on %s, beside %s %.1f um away" [[$iterm getInst] getName] [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}

detailed_placement -max_displacement {2000 400}
check_placement -verbose
write_db $::env(TREE_DIR)/$::env(DESIGN_TOP).odb
