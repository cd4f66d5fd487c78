# Fill, supplies and the final views
source $::env(FLOW_DIR)/common.tcl

read_db $::env(FINAL_SOURCE)
set block [ord::get_db_block]
set out $::env(FINAL_DIR)

# Every free site gets a filler, so that the wells and rails run unbroken.
filler_placement $::env(FILL_CELLS)
# Supplies. global_connect passes over a dont_touch cell, and the clock tree
# buffers are dont_touch from the timing stage on (protect_clock_tree in
# flow/common.tcl), after the last global_connect before this stage: in
# release_16 their 1870 supply pins were left on no net and sign-off's grid
# and IR checks failed on them. The flag is lifted for the connection and set
# again.
set kept_dont_touch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_dont_touch $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept_dont_touch {
  $inst setDoNotTouch 1
}
puts "final: global_connect over [llength $kept_dont_touch] dont_touch cells"
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "final: $fillers fillers"

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
write_verilog $out/$::env(DESIGN_TOP).v
