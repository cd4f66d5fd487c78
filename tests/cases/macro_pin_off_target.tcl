# Bad database for check_clocks: one SRAM's clock pin made late by a chain of buffers in front of its gate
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

# The chain goes in front of the SRAM's own clock gate, so that the gate
# still drives the pin alone and only the pin's arrival moves.
set gate ""
foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "macro_pin_off_target: [$macro getName]/clk is not driven by a clock gate"
}
set pin [$gate findITerm CLK]
set net [$pin getNet]

# beside the gate
set dbu [$block getDefUnits]
lassign [$gate getLocation] x y
set x [expr {$x + [[$gate getMaster] getWidth] + 1 * $dbu}]

# buffer chain between the clock net and the gate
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
puts "macro_pin_off_target: $buffer_count [$buffer getName] in front of [$gate getName]/CLK, in front of [$macro getName]/clk"
write_db $::env(BAD_ODB)
