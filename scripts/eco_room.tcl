# Free placement area around the allocator's credit logic, for the late change
read_db $::env(ROOM_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {$::env(ROOM_MARGIN_UM) * $dbu}]

# credit logic: the allocator's per-stream registers and the credit outputs
set x0 ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_allocator\.g_stream|cr_slot|cr_group)} $name]} continue
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
if {$x0 eq ""} {
  error "eco_room: no credit logic found"
}
set core [$block getCoreArea]
set x0 [expr {max([$core xMin], $x0 - $margin)}]
set y0 [expr {max([$core yMin], $y0 - $margin)}]
set x1 [expr {min([$core xMax], $x1 + $margin)}]
set y1 [expr {min([$core yMax], $y1 + $margin)}]

# Fill counts as free, macros and every other cell as taken.
set taken 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
  set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
  if {$dx > 0 && $dy > 0} {
    set taken [expr {$taken + double($dx) * $dy}]
  }
}
set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
puts [format "eco_room: box (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um2, %.0f um2 free (%.0f%%)" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [expr {$area / $dbu / $dbu}] [expr {($area - $taken) / $dbu / $dbu}] [expr {100.0 * ($area - $taken) / $area}]]
