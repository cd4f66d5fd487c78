# Bad database for check_clocks: one SRAM's clock pin made late by a chain of buffers
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_count 4
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

# first SRAM by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  error "macro_pin_off_target: no SRAM in $::env(CHECK_ODB)"
}
set macro [$block findInst [lindex [lsort $macros] 0]]
set pin [$macro findITerm clk]
set net [$pin getNet]

# beside the clock pin, outside the macro
set dbu [$block getDefUnits]
set outline [$macro getBBox]
set pin_box [$pin getBBox]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
if {[$pin_box xMin] - [$outline xMin] < [$outline xMax] - [$pin_box xMax]} {
  set x [expr {[$outline xMin] - 2 * $dbu - [$buffer getWidth]}]
} else {
  set x [expr {[$outline xMax] + 2 * $dbu}]
}

# buffer chain between the clock net and the pin
$pin disconnect
for {set index 1} {$index <= $buffer_count} {incr index} {
  set inst [odb::dbInst_create $block $buffer macro_off_target_buffer_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block macro_off_target_net_$index]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$pin connect $net

# The fillers are taken out so that detailed placement finds sites for the
# buffers. Routing is left stale, so the check runs on estimated parasitics.
remove_fillers
detailed_placement
check_placement
puts "macro_pin_off_target: $buffer_count [$buffer getName] in front of [$macro getName]/clk"
write_db $::env(BAD_ODB)
