# Bad database for check_clocks: two SRAMs on one clock gate
# The second SRAM by name is moved from its own gate's output to the first
# SRAM's, and its own gate is left with no load.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] < 2} {
  error "macro_gate_shared: fewer than two SRAMs in $::env(CHECK_ODB)"
}
lassign [lsort $macros] first second
set first_net [[[$block findInst $first] findITerm clk] getNet]
set pin [[$block findInst $second] findITerm clk]
$pin disconnect
$pin connect $first_net
puts "macro_gate_shared: $second/clk moved onto the clock net of $first"
write_db $::env(BAD_ODB)
