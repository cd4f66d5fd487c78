# Share of SLVT cells in a database (openroad -exit scripts/check_vt.tcl, VT_ODB and SLVT_LIMIT_PCT in the environment)

if {![file readable $::env(VT_ODB)]} {
  puts "CHECK-VT FAIL: no database $::env(VT_ODB)"
  exit 1
}
read_db $::env(VT_ODB)
set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT_PCT)

# cells by master
# Taps, fill and decap (CORE WELLTAP and CORE SPACER in the kit's LEF) carry
# no logic and are counted apart, so fill added late cannot dilute the share.
set counts {LVT 0 SLVT 0 other 0}
set physical {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr physical [regsub {x[0-9p]+.*|_ASAP7.*} $name {}]
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } else {
    dict incr counts other
    puts "CHECK-VT: $name ([$inst getName]) is neither LVT nor SLVT"
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
if {$cells == 0} {
  puts "CHECK-VT FAIL: no standard cells in $::env(VT_ODB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]

puts "rule: SLVT cells (*_ASAP7_75t_SL) at most $limit% of the standard cells, taps, fill, decap and macros not counted"
puts [format "standard cells %d: LVT %d, SLVT %d (%.2f%%), other %d" $cells [dict get $counts LVT] [dict get $counts SLVT] $share [dict get $counts other]]
puts "physical-only cells: [join [lmap {kind count} [expr {[llength $physical] ? $physical : {none 0}}] {format "%s %d" $kind $count}] {, }]"
puts "macros: $macros"

if {[dict get $counts other]} {
  puts "CHECK-VT FAIL: [dict get $counts other] standard cells of another Vt"
  exit 1
}
if {$share > $limit} {
  puts [format "CHECK-VT FAIL: SLVT is %.2f%%, over %s%%" $share $limit]
  exit 1
}
puts [format "CHECK-VT PASS: SLVT is %.2f%%, within %s%%" $share $limit]
