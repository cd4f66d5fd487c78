# SRAM clock gates and the places beside their macros' clock pins

# Pairs of gate and macro, one for each SRAM. Each macro's clock pin must be
# driven by a clock gate of its own, and a gate must clock nothing else.
proc macro_gates {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
      error "macro gates: [$inst getName]/clk is on no net"
    }
    set gate ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      } else {
        incr loads
      }
    }
    if {$gate eq "" || $loads != 1} {
      error "macro gates: [$inst getName]/clk is not driven by a clock gate of its own"
    }
    lappend pairs $gate $inst
  }
  if {![llength $pairs]} {
    error "macro gates: no SRAM found"
  }
  return $pairs
}

# Location of a gate beside its macro's clock pin, outside the macro on the
# edge that holds the pin, in database units.
proc macro_gate_location {gate macro} {
  set dbu [[ord::get_db_block] getDefUnits]
  set pin [[$macro findITerm clk] getBBox]
  set outline [$macro getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {int($::env(MACRO_GATE_GAP_UM) * $dbu)}]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $gap}]
  }
  return [list $x $y]
}

# Each gate to its final cell, beside its macro. Detailed placement
# legalizes it afterwards.
proc place_macro_gates {} {
  set master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
  if {$master eq "NULL"} {
    error "macro gates: no cell $::env(MACRO_GATE_CELL)"
  }
  foreach {gate macro} [macro_gates] {
    $gate swapMaster $master
    $gate setLocation {*}[macro_gate_location $gate $macro]
    $gate setPlacementStatus PLACED
  }
}
