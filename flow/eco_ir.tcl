# Post-route round for the static drop: rail stubs tied to the halo's straps
#
# A row that ends at a macro's halo is fed only by the M5 straps that cross
# it, and the core straps that fall in the halo touch no rail. The stretch of
# rail between a row's end and its first strap is a stub, fed from one end.
# On release_21 every node over 12.5 mV at sign-off lay on such a stub next
# to a clock tree cell, which switches every cycle: the worst, 22.4 mV on VSS
# (3.19% against the specification's 3%), at clkbuf_3_3_0_clk_regs (46.6 uW)
# 0.6 um from the row's end and 9.6 um from its first strap
# (runs/release_21.rst). Its current over 9.1 um of rail alone makes about
# 17 mV. So each stub is given the drop that its clock tree cells' currents
# make over the rail between them and the strap, from their power at the
# typical corner and the rails' resistance in the database, and a stub whose
# drop is over IR_STUB_MV is tied to the strap in the halo beyond its end,
# where there is one.
source $::env(FLOW_DIR)/common.tcl

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(ECO_DIR)
set limit [expr {$::env(IR_STUB_MV) * 1e-3}]
set supply $::env(SUPPLY_V)

read_sdc $::env(SDC_FUNC)
load_parasitics
dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the clock tree's cells, by the walk of protect_clock_tree (flow/common.tcl):
# its buffers, the clock gates and the CSR clock mux
proc clock_tree_cells {block} {
  set front {}
  foreach port {clk csr_clk} {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
      error "eco: ir, no net $port"
    }
    lappend front $net
  }
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set pin Y
        } elseif {[string match ICG* $master]} {
          set pin GCLK
        } elseif {[$inst getName] eq $::env(CSR_CLOCK_MUX)} {
          set pin Y
        } else {
          continue
        }
        dict set seen [$inst getName] $inst
        set output [$inst findITerm $pin]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return [dict values $seen]
}

# vertical M5 straps of each supply, as {centre ymin ymax} in database units
set straps {}
foreach net_name {VDD VSS} {
  set list {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDY] <= [$box getDX]} continue
      lappend list [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $list]} {
    error "eco: ir, no M5 strap on $net_name"
  }
  dict set straps $net_name $list
}

# ohms per um of the M1 and M2 rails side by side, from their width and the
# layers' sheet resistance
set rail_width {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    set layer [[$box getTechLayer] getName]
    if {$layer in {M1 M2} && ![dict exists $rail_width $layer] && [$box getDX] > [$box getDY]} {
      dict set rail_width $layer [expr {[$box getDY] / double($dbu)}]
    }
  }
}
set conductance 0.0
foreach layer {M1 M2} {
  set sheet [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {![dict exists $rail_width $layer] || $sheet <= 0} {
    error "eco: ir, no $layer rail or no sheet resistance for $layer"
  }
  set conductance [expr {$conductance + [dict get $rail_width $layer] / $sheet}]
}
set ohms_per_um [expr {1.0 / $conductance}]
puts [format "eco: ir, rails %.2f ohm/um (widths %s)" $ohms_per_um $rail_width]

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# The stub of a supply that a cell draws from: the rail under the cell's
# supply pin, the strap that feeds it and the side, as a key, and the
# cell's distance from that strap. A cell between two straps of the supply
# gets no key. Rails are shared by the rows on either side, so cells of two
# rows can share a stub.
set strap_cache {}
proc rail_straps {net_name x0 x1 rail} {
  set key "$net_name $x0 $x1 $rail"
  if {![dict exists $::strap_cache $key]} {
    set xs {}
    foreach strap [dict get $::straps $net_name] {
      lassign $strap centre ymin ymax
      if {$centre >= $x0 && $centre <= $x1 && $ymin <= $rail && $ymax >= $rail} {
        lappend xs $centre
      }
    }
    dict set ::strap_cache $key [lsort -integer $xs]
  }
  return [dict get $::strap_cache $key]
}
proc cell_stubs {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set segment ""
  if {[dict exists $::rows [$box yMin]]} {
    foreach span [dict get $::rows [$box yMin]] {
      lassign $span x0 x1
      if {$x >= $x0 && $x <= $x1} {
        set segment $span
        break
      }
    }
  }
  if {$segment eq ""} {
    error "eco: ir, [$inst getName] lies in no row"
  }
  lassign $segment x0 x1
  set result {}
  foreach net_name {VDD VSS} {
    set pin [[$inst findITerm $net_name] getBBox]
    set rail [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set xs [rail_straps $net_name $x0 $x1 $rail]
    if {![llength $xs]} {
      error [format "eco: ir, %s: no %s strap crosses its rail at y %.3f from x %.3f to %.3f" \
        [$inst getName] $net_name [expr {$rail / double($::dbu)}] [expr {$x0 / double($::dbu)}] [expr {$x1 / double($::dbu)}]]
    }
    set first [lindex $xs 0]
    set last [lindex $xs end]
    if {$x < $first} {
      lappend result [list "$net_name $rail $first left" [expr {$first - $x}] $first]
    } elseif {$x > $last} {
      lappend result [list "$net_name $rail $last right" [expr {$x - $last}] $last]
    }
  }
  return $result
}

# Each clock tree cell's current at the typical corner, on the placement's
# wire estimate, makes r * I * d at the stub's far end, and the stub's drop
# is the sum over its clock tree cells. Data cells are left out: their power
# here comes from the timer's default activity, not the workload's, and with
# them the estimate put 22.9 mV on a VDD stub where sign-off read less than
# 12.5 mV. On release_21's post-route database the clock cells alone gave
# 17.7, 15.7, 17.3 and 14.0 mV on the stubs where sign-off read 22.4 and
# 18.3 mV (VSS) and 17.9 and 15.7 mV (VDD), the rest being the data cells
# and the grid above the rails.
estimate_parasitics -placement
set supply_cells [clock_tree_cells $block]
proc cell_current {inst} {
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  return [expr {$power / $::supply}]
}
proc stub_drops {cells} {
  set drops {}
  set members {}
  foreach inst $cells {
    set stubs [cell_stubs $inst]
    if {![llength $stubs]} continue
    set current [cell_current $inst]
    foreach stub $stubs {
      lassign $stub key length strap
      set share [expr {$::ohms_per_um * $current * $length / double($::dbu)}]
      set drop $share
      if {[dict exists $drops $key]} {
        set drop [expr {[dict get $drops $key] + $drop}]
      }
      dict set drops $key $drop
      dict lappend members $key [list $inst $share $strap]
    }
  }
  return [list $drops $members]
}
lassign [stub_drops $supply_cells] drops members
puts "eco: ir, [llength $supply_cells] clock tree cells, [dict size $drops] stubs with one"

# A stub over the limit whose row ends beside a strap of its supply in the
# halo is tied to that strap: the M2 rail runs on to it, and the strap gets
# the via stack that the stub's own strap has on that rail (M2 to M5, with
# its M3 fill), copied. The clock tree is left as it is. Moving the cells
# instead was tried on release_21's shift-round database: 12 moved clock
# tree cells cut the worst stub from 17.7 to 7.8 mV, but the trunk buffer's
# rerouted net ran 39 ps slower to the SRAM clock gates, and the flow's timer
# read hold at -26.8 ps on 161 endpoints and a 330.7 ps slew against 320
# (runs/release_22.rst). A stub with no strap in its halo is reported and
# left.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set over {}
set mended {}
set left {}
foreach {key drop} [lsort -stride 2 -index 1 -real -decreasing $drops] {
  if {$drop <= $limit} break
  lappend over $key
  lassign $key net_name rail strap side
  set net [$block findNet $net_name]
  # the M2 rail of the stub, and its end on the stub's side
  set end ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
      if {[$box yMin] <= $rail && [$box yMax] >= $rail && [$box xMin] <= $strap && [$box xMax] >= $strap} {
        set rail_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        set end [expr {$side eq "left" ? [$box xMin] : [$box xMax]}]
      }
    }
  }
  if {$end eq ""} {
    error [format "eco: ir, no M2 rail of %s at y %.3f under the strap at x %.3f" $net_name [expr {$rail / double($dbu)}] [expr {$strap / double($dbu)}]]
  }
  # a strap of the supply beyond the rail's end, within the halo
  set target ""
  foreach candidate [dict get $straps $net_name] {
    lassign $candidate centre ymin ymax
    if {$ymin > $rail || $ymax < $rail} continue
    if {($side eq "left" && $centre < $end && $centre >= $end - $halo) || ($side eq "right" && $centre > $end && $centre <= $end + $halo)} {
      set target $centre
    }
  }
  set where [format "%s rail y %.3f, %s of the strap at x %.3f, %.2f mV" $net_name [expr {$rail / double($dbu)}] $side [expr {$strap / double($dbu)}] [expr {$drop * 1e3}]]
  if {$target eq ""} {
    puts "eco: ir, $where: no strap in the halo, left"
    lappend left $where
    continue
  }
  # the stack that the stub's strap has on this rail
  set stack {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {$x == $strap && $y == $rail} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lappend stack [list via $via [$box getWireShapeType]]
        }
      } elseif {[[$box getTechLayer] getName] ni {M1 M2 M5} && ([$box xMin] + [$box xMax]) / 2 == $strap && ([$box yMin] + [$box yMax]) / 2 == $rail} {
        lappend stack [list box [$box getTechLayer] [expr {[$box xMin] - $strap}] [expr {[$box yMin] - $rail}] \
          [expr {[$box xMax] - $strap}] [expr {[$box yMax] - $rail}] [$box getWireShapeType]]
      }
    }
  }
  set cuts [llength [lsearch -all -index 0 $stack via]]
  if {$cuts < 3} {
    error "eco: ir, $where: the strap's stack on the rail has $cuts vias, not M2 to M5"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  lassign $rail_box x0 y0 x1 y1 type
  set layer [[ord::get_db_tech] findLayer M2]
  if {$side eq "left"} {
    odb::dbSBox_create $wire $layer [expr {$target - ($y1 - $y0)}] $y0 [expr {$end + ($y1 - $y0)}] $y1 $type
  } else {
    odb::dbSBox_create $wire $layer [expr {$end - ($y1 - $y0)}] $y0 [expr {$target + ($y1 - $y0)}] $y1 $type
  }
  foreach item $stack {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $wire [lindex $item 1] $target $rail [lindex $item 2]
    } else {
      lassign $item kind box_layer bx0 by0 bx1 by1 box_type
      odb::dbSBox_create $wire $box_layer [expr {$target + $bx0}] [expr {$rail + $by0}] [expr {$target + $bx1}] [expr {$rail + $by1}] $box_type
    }
  }
  puts [format "eco: ir, %s: rail end at x %.3f tied to the strap at x %.3f (%d vias)" $where [expr {$end / double($dbu)}] [expr {$target / double($dbu)}] $cuts]
  lappend mended [format "%s: rail end at x %.3f tied to the strap at x %.3f" $where [expr {$end / double($dbu)}] [expr {$target / double($dbu)}]]
}
puts "eco: ir, [llength $over] stubs over $::env(IR_STUB_MV) mV, [llength $mended] tied to a strap in the halo, [llength $left] left"

set report [open $out/ir.rpt w]
puts $report "ir: generated by flow/eco_ir.tcl"
puts $report [format "rails %.2f ohm/um; %d stubs with a clock tree cell, %d over %.1f mV (estimate, typical corner)" \
  $ohms_per_um [dict size $drops] [llength $over] $::env(IR_STUB_MV)]
puts $report "tied to a strap in the halo:"
foreach line $mended {
  puts $report "  $line"
}
puts $report "left, with no strap in the halo:"
foreach line $left {
  puts $report "  $line"
}
if {[llength $mended]} {
  # the signal wires that the new supply shapes touch are routed again
  set routing_flags [list -critical_nets_percentage $::env(GROUTE_CRITICAL_PCT) -resistance_aware]
  global_route -start_incremental {*}$routing_flags
  global_route -end_incremental {*}$routing_flags -guide_file $out/ir.guide
  detailed_route -output_drc $out/ir.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  if {$open} {
    error "eco: ir, $open nets with pins have no wire"
  }
  set handle [open $out/ir.drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  puts "eco: ir, $violations violations left"
  puts $report "violations left: $violations"
}
close $report
write_db $::env(ECO_OUTPUT)
