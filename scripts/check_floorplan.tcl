# Holds the floorplan and the placed design to the floorplan targets
# (openroad -exit scripts/check_floorplan.tcl, with the flow's settings in the environment)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok: $message"
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(PLACE_VT) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

# settings: signals on M1 to M7 only
set layer_rank {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
foreach layer [concat $::env(MAX_ROUTING_LAYER) $::env(PIN_LAYERS_HORIZONTAL) $::env(PIN_LAYERS_VERTICAL)] {
  if {![dict exists $layer_rank $layer] || [dict get $layer_rank $layer] > 7} {
    fail "signal layer $layer in the flow settings is above M7"
  }
}
pass "signal layers in the settings end at $::env(MAX_ROUTING_LAYER)"

# Global placement adds no cells and the spare stage only the spares, so
# their databases have the floorplan's utilization. Taps are left out.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
if {$utilization > $::env(CORE_UTILIZATION_MAX)} {
  fail [format "floorplan utilization %.1f%%, over %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(CORE_UTILIZATION_MAX)}]]
} else {
  pass [format "floorplan utilization %.1f%%" [expr {100 * $utilization}]]
}

# outline frozen at RTL freeze
if {abs($core_width - $::env(CORE_WIDTH)) > 0.001 || abs($core_height - $::env(CORE_HEIGHT)) > 0.001} {
  fail [format "core %.3f x %.3f um, the frozen outline is %.3f x %.3f um" $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
} else {
  pass [format "core %.2f x %.2f um, aspect ratio %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
}

# macros: inside the core, on the site and M4 track grids, apart, and turned
# as the floorplan places them
set orientation_rules [list \
  fakeram_256x64 $::env(PAYLOAD_PATTERN) {0 R0 1 MY 2 R0 3 MY} \
  fakeram7_256x32 $::env(NEXT_POINTER_PATTERN) R0 \
  fakeram7_256x32 $::env(DESCRIPTOR_PATTERN) MY \
  fakeram_256x128 $::env(HEADER_PATTERN) R0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 22} {
  fail "[llength $macros] macros, expected 22"
}
set site [expr {round(0.054 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0 || [$box yMin] % $track != 0} {
    fail "macro $name at ([$box xMin], [$box yMin]) is off the site or M4 track grid"
  }
  set expected ""
  foreach {rule_master pattern orientation} $orientation_rules {
    if {$master ne $rule_master} continue
    if {[regexp $pattern $name -> bank quarter]} {
      set expected [expr {[llength $orientation] > 1 ? [dict get $orientation $quarter] : $orientation}]
      break
    }
  }
  if {$expected eq ""} {
    fail "macro $name ($master) matches no floorplan rule"
  } elseif {[$inst getOrient] ne $expected} {
    fail "macro $name is [$inst getOrient], the floorplan places it $expected"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
pass "[llength $macros] macros checked for place, grid, overlap and orientation"

# keep-out: no row, and so no legal cell, within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
        [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
      if {$intruders < 10} {
        fail "row [$row getName] reaches within $::env(MACRO_HALO) um of macro [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no row within $::env(MACRO_HALO) um of a macro"
} elseif {$intruders > 10} {
  fail "and [expr {$intruders - 10}] more rows inside macro keep-outs"
}

# pins: west and east edges only, each interface on its side, and the flit
# buses split by bit between the north and south halves
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set west {^(in_|vd_|cr_|rst_n$|clk$|scan_in|scan_en$|test_mode$)}
set east {^(eg_|axil_|irq$|csr_clk$|csr_rst_n$|scan_out)}
set misplaced 0
set port_sides {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  dict set port_sides $name $side
  set wanted [expr {[regexp $west $name] ? "west" : ([regexp $east $name] ? "east" : "unknown")}]
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, expected $wanted"
    incr misplaced
    continue
  }
  if {[dict get $layer_rank $layer] > 7} {
    fail "port $name is on $layer"
    incr misplaced
  }
  if {[regexp {^(in|eg)_(hdr|data)\[(\d+)\]$} $name -> direction bus bit]} {
    set half [expr {$y > $middle ? "north" : "south"}]
    set wanted_half [expr {$bit < 128 ? "north" : "south"}]
    if {$half ne $wanted_half} {
      fail "port $name is on the $half half of the $side edge, expected $wanted_half"
      incr misplaced
    }
  }
  if {$name eq "clk" && abs($y - $middle) > $dbu} {
    fail [format "clk is %.2f um from the middle of the west edge" [expr {abs($y - $middle) / double($dbu)}]]
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] ports on their edges, halves and layers"
}

# scan chains
# The CI checks the floorplan after global placement, before the chains are
# stitched, and says so with SCAN_STITCHED=0.
if {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED) eq "0"} {
  puts "note: scan chains not checked, SCAN_STITCHED=0 says they are not stitched yet"
} else {
  # next scan inputs and scan_out ports that a net reaches through buffers and inverters
  proc scan_targets {net} {
    set found {}
    set seen {}
    set front [list $net]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
            lappend found [list port $chain]
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend next $output
            }
          }
        }
      }
      set front $next
    }
    return $found
  }

  proc plain {name} {
    return [string map {\\ {}} $name]
  }

  set chain_count $::env(SCAN_CHAINS)
  set chain_of {}
  set lengths {}
  set broken 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $chain has no port scan_in\[$chain\]"
      incr broken
      continue
    }
    set side [expr {[dict exists $port_sides "scan_in\[$chain\]"] ? [dict get $port_sides "scan_in\[$chain\]"] : "no"}]
    if {$side ne "west"} {
      fail "chain $chain starts at scan_in\[$chain\] on the $side edge, expected west"
    }
    set net [$bterm getNet]
    set length 0
    set last "scan_in\[$chain\]"
    while {1} {
      set found [scan_targets $net]
      if {[llength $found] != 1} {
        fail "chain $chain: [llength $found] scan inputs or ports after $last, one expected"
        incr broken
        break
      }
      lassign [lindex $found 0] kind target
      if {$kind eq "port"} {
        if {$target != $chain} {
          fail "chain $chain ends at scan_out\[$target\] after $length flops"
          incr broken
        } else {
          set side [expr {[dict exists $port_sides "scan_out\[$chain\]"] ? [dict get $port_sides "scan_out\[$chain\]"] : "no"}]
          if {$side ne "east"} {
            fail "chain $chain ends at scan_out\[$chain\] on the $side edge, expected east"
          }
        }
        break
      }
      set name [plain [$target getName]]
      if {[dict exists $chain_of $name]} {
        fail "chain $chain reaches $name, already on chain [dict get $chain_of $name]"
        incr broken
        break
      }
      dict set chain_of $name $chain
      incr length
      set last $name
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain: $name drives no net from QN"
        incr broken
        break
      }
    }
    lappend lengths $length
  }

  # every scan flop on a chain, and the scan enables on scan_en
  # The clock gates' test enable may come from scan_en or test_mode.
  set unchained 0
  set stray_enables 0
  set enable_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set ports {scan_en}
      if {![dict exists $chain_of [plain [$inst getName]]]} {
        if {$unchained < 5} {
          fail "scan flop [plain [$inst getName]] is on no chain"
        }
        incr unchained
      }
    } elseif {[string match ICG* $master]} {
      set ports {scan_en test_mode}
    } else {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    set source ""
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
      if {[dict exists $enable_nets [$net getName]]} {
        set source [dict get $enable_nets [$net getName]]
        break
      }
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set source [[lindex $bterms 0] getName]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    set first_net [[$inst findITerm SE] getNet]
    if {$first_net ne "NULL"} {
      dict set enable_nets [$first_net getName] $source
    }
    if {$source ni $ports} {
      if {$stray_enables < 5} {
        fail "SE of [plain [$inst getName]] is not on [join $ports { or }] through buffers"
      }
      incr stray_enables
    }
  }
  if {$unchained > 5} {
    fail "and [expr {$unchained - 5}] more scan flops on no chain"
  }
  if {$stray_enables > 5} {
    fail "and [expr {$stray_enables - 5}] more SE pins off scan_en"
  }

  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  if {$longest - $shortest > 1} {
    fail "scan chains of $shortest to $longest flops, balanced within one expected"
  }
  if {!$broken && !$unchained && !$stray_enables && $longest - $shortest <= 1} {
    pass "$chain_count scan chains of $shortest to $longest flops from the west to the east edge, [dict size $chain_of] flops, SE on scan_en"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
