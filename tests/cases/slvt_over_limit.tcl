# Bad database for check_vt: every third LVT logic cell swapped for its SLVT twin, spares aside
read_db $::env(VT_ODB)

set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} continue
  if {[incr count] % 3} continue
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $::env(BAD_ODB)
