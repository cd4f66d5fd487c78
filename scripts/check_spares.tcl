# Spare cells of a layout against the spare stage's list
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# chains, walked back from each scan_out
set chain_of {}
set lengths {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[$driver findITerm SI] ne "NULL"} {
      dict set chain_of [$driver getName] $chain
      incr length
      set net [[$driver findITerm SI] getNet]
    } elseif {[string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      fail "scan_out\[$chain\] traced back to [$driver getName], neither a flop nor a buffer"
      break
    }
  }
  if {![llength [$net getBTerms]] || ![string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
    fail "chain $chain does not reach a scan_in port"
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "chains of $shortest to $longest flops are not balanced within one"
}

# free-running leaf: the clock net, its driver's input and so on up to the
# root, through buffers only
proc clock_root {net} {
  set leaf $net
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $leaf]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven" $leaf]
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[$driver getName] eq $::env(CSR_CLOCK_MUX)} {
      return [list csr_clk $leaf]
    } else {
      return [list "gated by [$driver getName] ($master)" $leaf]
    }
  }
}

# every spare as listed
set handle [open $::env(SPARE_LIST)]
set rows [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set out [open $::env(CHECK_OUT) w]
puts $out [format "%-28s %-22s %9s %9s  %-7s %-34s %s" instance cell x_um y_um region "clock leaf" chain]
set used [expr {[info exists ::env(SPARES_USED)] && [file exists $::env(SPARES_USED)] ? [split [exec cut -d " " -f 1 $::env(SPARES_USED)] \n] : {}}]
set counts {}
foreach row $rows {
  lassign $row name cell list_x list_y region
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name is missing"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    fail "spare $name is $master, listed as $cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [[$iterm getMTerm] getName] of spare $name is on no net"
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set leaf "-"
  set chain "-"
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root leaf_net
    set wanted [expr {$region eq "csr" ? "csr_clk" : "clk"}]
    if {$root ne $wanted} {
      fail "spare flop $name is clocked from $root, not a free-running leaf of $wanted"
    }
    set leaf "[$leaf_net getName] ($root)"
    if {![dict exists $chain_of $name]} {
      fail "spare flop $name is on no scan chain"
    } else {
      set chain [dict get $chain_of $name]
    }
  } else {
    if {![$inst isDoNotTouch]} {
      fail "spare $name is not dont_touch"
    }
    if {[lsearch -exact $used $name] < 0} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
          fail "input [[$iterm getMTerm] getName] of spare $name is not tied"
        }
      }
    }
  }
  dict incr counts $cell
  puts $out [format "%-28s %-22s %9.3f %9.3f  %-7s %-34s %s" $name $master $x $y $region $leaf $chain]
}
close $out

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "check-spares: $total spares, [llength $used] in use, chains of $shortest to $longest flops"
if {$failures} {
  puts "CHECK-SPARES FAIL: $failures problems"
  exit 1
}
puts "CHECK-SPARES PASS"
