# Clock insertion delay and skew at one corner (openroad -exit scripts/check_clocks.tcl, settings in the environment)
set corner $::env(FLOW_CORNERS)
if {![file readable $::env(CLOCKS_ODB)]} {
  puts "CHECK-CLOCKS FAIL: $corner: no database $::env(CLOCKS_ODB)"
  exit 1
}
source $::env(FLOW_DIR)/common.tcl
read_db $::env(CLOCKS_ODB)
set block [ord::get_db_block]

set report [open $::env(CLOCKS_REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}

# tree
# Each clock is walked from its port through buffers, inverters, clock gates
# and the clock mux to the flops and macros. Without a tree the port nets
# drive the sinks with no buffer between, and one net carries thousands.
set fanout_limit $::env(CLOCK_FANOUT_LIMIT)
set tree_built 1
foreach port {clk csr_clk} {
  set front [list [list [[$block findBTerm $port] getNet] 0]]
  set seen {}
  set bare 0
  set sinks 0
  set largest 0
  set largest_net ""
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net buffers
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]} {
          incr sinks
          if {$buffers == 0} {
            incr bare
          }
          continue
        }
        set stage [expr {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$buffers + $stage}]]
          }
        }
      }
      if {$loads > $largest} {
        set largest $loads
        set largest_net [$net getName]
      }
    }
    set front $next
  }
  say "$corner $port: $sinks sinks, $bare with no buffer from the port, largest fanout $largest on $largest_net"
  if {$bare || $largest > $fanout_limit} {
    say "CHECK-CLOCKS FAIL: $corner: no clock tree is built for $port ($bare of $sinks sinks unbuffered, largest fanout $largest, at most $fanout_limit allowed)"
    set tree_built 0
  }
}
if {!$tree_built} {
  close $report
  exit 1
}

# timing with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
load_parasitics
if {$::env(CLOCKS_SPEF) ne ""} {
  read_spef $::env(CLOCKS_SPEF)
  set parasitics "parasitics from $::env(CLOCKS_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

proc summary {values} {
  if {![llength $values]} {
    return [list 0 0.0 0.0 0.0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# latency of every register and SRAM clock pin
# The clock gates are left out, because they are nodes of the tree and not
# its sinks. Each latency is taken midway between the early and late arrival.
# A pin with no rising arrival is counted as unclocked. The timer gives none
# behind a clock gate whose enable is tied high.
set registers {}
set macros {}
set unclocked {}
foreach clock {clk csr_clk} {
  dict set registers $clock {}
  dict set macros $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[catch {expr {($late + $early) / 2.0}} latency] || abs($latency) > 1e6} {
      dict lappend unclocked $clock [get_full_name $pin]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros $clock [$inst getName] $latency
    } else {
      dict lappend registers $clock $latency
    }
  }
}

# register skew
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set failures 0
set means {}
say "$corner: $parasitics"
dict for {clock pins} $unclocked {
  say "CHECK-CLOCKS FAIL: $corner: $clock has no rising arrival at [llength $pins] clock pins, [lindex $pins 0] among them"
  incr failures
}
say [format "%-8s %-8s %-9s %6s %8s %8s %8s %8s" corner clock sinks count min_ps max_ps mean_ps skew_ps]
foreach clock {clk csr_clk} {
  lassign [summary [dict get $registers $clock]] count low high mean
  if {!$count} {
    say "CHECK-CLOCKS FAIL: $corner: $clock reaches no register"
    incr failures
    continue
  }
  say [format "%-8s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock registers $count $low $high $mean [expr {$high - $low}]]
  dict set means $clock $mean
  if {$high - $low > $skew_limit} {
    say [format "CHECK-CLOCKS FAIL: %s: %s register skew %.1f ps, over %s ps" $corner $clock [expr {$high - $low}] $skew_limit]
    incr failures
  }
}

# SRAM clock pins against their target
# The SRAMs are left out of the skew, because each is clocked through a gate
# of its own and the tree stage balances it to the clock's register mean less
# MACRO_OFFSET_PS. A planned offset would otherwise count as skew.
set macro_offset $::env(MACRO_OFFSET_PS)
set macro_window $::env(MACRO_WINDOW_PS)
say [format "%-8s %-8s %-9s %6s %8s %8s %8s %9s %8s" corner clock sinks count min_ps max_ps mean_ps target_ps worst_ps]
foreach clock {clk csr_clk} {
  set pins [dict get $macros $clock]
  if {![llength $pins] || ![dict exists $means $clock]} continue
  set target [expr {[dict get $means $clock] - $macro_offset}]
  set worst 0.0
  set late {}
  set lines {}
  foreach {name latency} $pins {
    set deviation [expr {$latency - $target}]
    if {abs($deviation) > abs($worst)} {
      set worst $deviation
    }
    lappend lines [format "%-8s %-8s SRAM %-44s %8.1f ps %+7.1f ps" $corner $clock $name $latency $deviation]
    if {abs($deviation) > $macro_window} {
      lappend late [format "CHECK-CLOCKS FAIL: %s: SRAM %s clock pin at %.1f ps, %+.1f ps from its target %.1f ps, over %s ps" \
        $corner $name $latency $deviation $target $macro_window]
    }
  }
  lassign [summary [lmap {name latency} $pins {set latency}]] count low high mean
  say [format "%-8s %-8s %-9s %6d %8.1f %8.1f %8.1f %9.1f %+8.1f" $corner $clock SRAMs $count $low $high $mean $target $worst]
  foreach line $late {
    say $line
    incr failures
  }
  puts $report [join $lines \n]
}

# every SRAM on clk
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
set found [dict keys [dict get $macros clk]]
if {[llength $blocks] && ![llength $found]} {
  say "CHECK-CLOCKS FAIL: $corner: clk reaches none of the [llength $blocks] SRAM clock pins"
  incr failures
} else {
  foreach name $blocks {
    if {$name ni $found} {
      say "CHECK-CLOCKS FAIL: $corner: clk does not reach the clock pin of SRAM $name"
      incr failures
    }
  }
}

# a gate of its own for every SRAM
# Each SRAM's clock pin is the only load of a clock gate's output, so that
# the gate stops that SRAM's clock alone (Wicklow-ICB plan, SRAM clock
# gates). A pin on a tree buffer, or two SRAMs on one gate, fail.
set gated 0
foreach name $blocks {
  set pin [[$block findInst $name] findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    say "CHECK-CLOCKS FAIL: $corner: SRAM $name clock pin is on no net"
    incr failures
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    set what [expr {$driver eq "" ? "no cell" : "[[$driver getMaster] getName] [$driver getName]"}]
    say "CHECK-CLOCKS FAIL: $corner: SRAM $name clock pin is driven by $what, not by a clock gate"
    incr failures
  } elseif {$loads != 1} {
    say "CHECK-CLOCKS FAIL: $corner: SRAM $name shares its clock gate [$driver getName] with [expr {$loads - 1}] other pins"
    incr failures
  } else {
    incr gated
  }
}
say "$corner: $gated of [llength $blocks] SRAM clock pins on a clock gate of their own"

# CSR clock against the core clock
set offset_limit $::env(CSR_OFFSET_LIMIT_PS)
if {[dict exists $means clk] && [dict exists $means csr_clk]} {
  set offset [expr {[dict get $means csr_clk] - [dict get $means clk]}]
  say [format "%-8s csr_clk mean arrival %+.1f ps from clk's" $corner $offset]
  if {abs($offset) > $offset_limit} {
    say [format "CHECK-CLOCKS FAIL: %s: csr_clk mean arrival %+.1f ps from clk's, over %s ps" $corner $offset $offset_limit]
    incr failures
  }
}
close $report
exit [expr {$failures ? 1 : 0}]
