# Clock trees from the clk pin and the CSR clock mux
source $::env(FLOW_DIR)/common.tcl

read_db $::env(PLACE_DIR)/$::env(DESIGN_TOP).odb
# Mirroring is done here, straight after read_db, and not at the end of the
# place stage. It takes its candidates in an order set by memory addresses,
# which are laid out the same way in every run after read_db but not after a
# session of repair (runs/repeat_1.rst).
optimize_mirroring
read_sdc $::env(SDC_FUNC)
load_parasitics
dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# SRAM clock gates
# The tree builder would give the gates a tree of their own, clocked well
# ahead of the flops, so their clock pins are taken off and tapped on the
# register tree once it is built.
source $::env(FLOW_DIR)/macro_gates.tcl
set macro_clocks {}
foreach {gate macro} [macro_gates] {
  set iterm [$gate findITerm CLK]
  lappend macro_clocks $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# spare flops
# Left on the clock, spare flops far from other sinks got leaves of their own
# (two spares each on two leaves in spares_1), which arrived over 100 ps after
# the latest other flop and raised the leaf balance target from 474 to 528 ps,
# with 700 more balance buffers. They are taken off their clock while the tree
# is built and then joined to the nearest free-running leaf of that clock.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  lappend spare_clocks $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# test clock input of the CSR clock mux
# In shift mode the CSR flops take clk through the mux. Left on the tree, the
# builder would hang the CSR subtree below a full clk latency, so the input is
# taken off here and joined at the timing stage to the tree net whose
# remaining latency matches the CSR subtree.
set mux [$block findInst $::env(CSR_CLOCK_MUX)]
if {$mux eq "NULL"} {
  error "cts: no clock mux $::env(CSR_CLOCK_MUX)"
}
[$mux findITerm B1] disconnect

# clock gates split by location
# A gate whose flops are spread out needs a subtree below it, so its clock
# pin runs a subtree ahead of its flops and every enable path loses that much
# (238 ps at sign-off on signoff_1). Each gate is cloned so that one copy
# clocks at most GATE_FANOUT flops within GATE_REACH_UM, beside them. The
# clones share the enable, so equivalence sees one gate.
set gate_fanout $::env(GATE_FANOUT)
set reach [expr {$::env(GATE_REACH_UM) * $dbu}]
proc split_sinks {members fanout reach} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $fanout && $width + $height <= $reach} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout $reach] \
    [split_sinks [lrange $sorted $half end] $fanout $reach]]
}
set gate_master [$db findMaster $::env(GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match SDFH* [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    lappend members [list $x $y $iterm]
  }
  if {![llength $members]} continue
  set groups [split_sinks $members $gate_fanout $reach]
  if {[llength $members] > $::env(GATE_SMALL_FANOUT)} {
    $gate swapMaster $gate_master
  }
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      [$copy findITerm GCLK] connect $net
      foreach member $group {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "cts: [llength $gates] clock gates, $clones clones beside their flops"

# trees
# The builder takes clk from its pin on the west edge and the CSR clock from
# the mux. Only those two nets are named, so the gates' own nets get no tree
# and each gate drives its flops directly, one gate delay after the free
# flops beside it. The timing stage evens that out leaf by leaf.
# clock pins on the two root nets before the tree is built
set csr_clock_net [[$mux findITerm Y] getNet]
set root_sinks {}
foreach root [list [$block findNet clk] $csr_clock_net] {
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend root_sinks $iterm [$root getName]
    }
  }
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list clk [$csr_clock_net getName]] \
  -root_buf [lindex $::env(CLOCK_TREE_CELL) 0] -buf_list [lindex $::env(CLOCK_TREE_CELL) 0] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(GATE_CLUSTER_DIAMETER) \
  -repair_clock_nets -apply_ndr none
set clock_net [$block findNet clk]

# SRAM clock gates on the tree
# A leaf is a tree buffer's net that clocks flops, outside any clock gate.
# Each gate sits at its macro's clock pin and is tapped on the net that
# drives the nearest leaf buffer, so the macro is clocked about one gate
# delay after that buffer's input, close to the leaf's flops. The timing
# stage balances the gated branches to their own target.
proc register_leaves {root} {
  set leaves {}
  set front [list $root]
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
      if {$clocks_flops && $net ne $root} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}
set leaves [register_leaves $clock_net]
if {![llength $leaves]} {
  error "cts: no leaf of the register tree found"
}
foreach {iterm net_name} $macro_clocks {
  lassign [[$iterm getInst] getLocation] x y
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
  puts [format "cts: %s/CLK tapped on %s, beside %s %.1f um away" [[$iterm getInst] getName] [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}

# spare flops on the nearest leaf of their own clock, by distance to the
# leaf's nearest flop
set root_leaves {}
foreach {iterm net_name} $spare_clocks {
  if {![dict exists $root_leaves $net_name]} {
    dict set root_leaves $net_name [register_leaves [$block findNet $net_name]]
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $root_leaves $net_name] {
    foreach pin [$leaf getITerms] {
      set sink [$pin getInst]
      if {[$pin isOutputSignal] || ![string match SDFH* [[$sink getMaster] getName]]} continue
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $net_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s on %s of %s, %.1f um from its nearest flop" [[$iterm getInst] getName] [$best getName] $net_name \
    [expr {$best_distance / double($dbu)}]]
}

# sinks the builder dropped
# In release_13 the builder left one gate clone's clock pin on no net, which
# stopped three tracker flops. Any sink that was on a root net and is on none
# now is joined to the nearest leaf of its clock, as a spare flop is.
set dropped 0
foreach {iterm net_name} $root_sinks {
  if {[$iterm getNet] ne "NULL"} continue
  if {![dict exists $root_leaves $net_name]} {
    dict set root_leaves $net_name [register_leaves [$block findNet $net_name]]
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $root_leaves $net_name] {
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
  if {$best eq ""} {
    error "cts: no leaf of $net_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  incr dropped
  puts [format "cts: %s/%s dropped by the builder, joined to %s %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "cts: $dropped sinks dropped by the builder and joined again"

# every register and gate on a clock
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    error "cts: [$inst getName]/CLK is on no net"
  }
}

detailed_placement -max_displacement {2000 400}
check_placement -verbose
write_db $::env(TREE_DIR)/$::env(DESIGN_TOP).odb
