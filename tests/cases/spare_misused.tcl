# Bad database for check_spares: a spare NAND2 resized and freed, its supplies cut, a spare flop on a gated leaf
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set nand ""
set flop ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$nand eq "" && [string match spare_*_nand_* $name]} {
    set nand $inst
  }
  if {$flop eq "" && [string match spare_*_flop $name]} {
    set flop $inst
  }
}
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$nand eq "" || $flop eq "" || $gate eq ""} {
  error "spare_misused: no spare NAND2, spare flop or clock gate"
}

$nand setDoNotTouch 0
$nand swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
foreach iterm [$nand getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    $iterm disconnect
  }
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
puts "spare_misused: [$nand getName] resized, [$flop getName] on [[$gate findITerm GCLK] getNet] of [$gate getName]"
write_db $::env(BAD_ODB)
