# Hold buffers of a final database by the endpoints they feed (openroad -exit scripts/hold_buffers.tcl, settings in the environment)
if {![file readable $::env(HOLD_ODB)]} {
  puts "HOLD-BUFFERS FAIL: no database $::env(HOLD_ODB)"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Hold repair names every buffer it inserts hold<N>, in each of the flow's
# rounds, and no other stage uses that prefix.
proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}
proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![is_buffer $inst]} {
      puts "HOLD-BUFFERS FAIL: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
      exit 1
    }
    lappend holds $inst
  }
}
if {![llength $holds]} {
  puts "HOLD-BUFFERS FAIL: no instance named hold<N> in $::env(HOLD_ODB)"
  exit 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# startpoints
# What a net is launched from, looked up backwards through every cell that
# is not a register or an SRAM: input port, register or SRAM. The clock
# ports are no data source, and test_mode and scan_en are left out because
# both are held low in functional mode, where a port path has its hold.
proc sources {net} {
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $::sources $key]} {
    return [dict get $::sources $key]
  }
  dict set ::sources $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk csr_clk test_mode scan_en}} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found sram
    } elseif {[is_register $inst]} {
      lappend found register
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[sources [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::sources $key $found
  return $found
}
set sources [dict create]

# endpoints
# What a net reaches, looked up forwards through every cell that is not a
# register, an SRAM or a clock gate: the timing endpoint pins and output
# ports. A hold buffer on a driver with wide fanout feeds logic first, so
# buffers alone would stop short of the endpoint.
proc endpoints {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $::endpoints $key]} {
    return [dict get $::endpoints $key]
  }
  dict set ::endpoints $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found "output port"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      switch -glob -- $pin {
        wd_in* { lappend found "SRAM data (wd_in)" }
        addr_in* { lappend found "SRAM address (addr_in)" }
        ce_in - we_in { lappend found "SRAM enable (ce_in, we_in)" }
        default { lappend found "SRAM $pin" }
      }
    } elseif {[string match {ICG*} [[$load getMaster] getName]]} {
      lappend found "clock gate $pin"
    } elseif {[is_register $load]} {
      switch -- $pin {
        D { lappend found "register (D)" }
        SI { lappend found "scan input (SI)" }
        SE { lappend found "scan enable (SE)" }
        default { lappend found "register $pin" }
      }
    } else {
      lappend found {*}[endpoints [output_net $load]]
    }
  }
  set found [lsort -unique $found]
  dict set ::endpoints $key $found
  return $found
}
set endpoints [dict create]

proc start_name {start} {
  if {$start eq "port"} {
    return "input port"
  } elseif {"port" in $start} {
    return "input port or register"
  } elseif {$start eq "sram"} {
    return "SRAM"
  } elseif {[llength $start]} {
    return "register"
  }
  return "constant"
}

set classes [dict create]
set mixed [dict create]
foreach hold $holds {
  set start [start_name [sources [input_net $hold]]]
  set reached [endpoints [output_net $hold]]
  if {![llength $reached]} {
    dict incr classes [list "no endpoint" ""]
  } elseif {[llength $reached] == 1} {
    dict incr classes [list [lindex $reached 0] $start]
  } else {
    dict incr classes [list "several endpoint classes" ""]
    dict incr mixed [join $reached ", "]
  }
}

# table
set report [open $::env(HOLD_REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "Hold buffers (hold<N>) of $::env(HOLD_ODB) by the endpoint they feed"
say [format "%-28s %-24s %8s" endpoint "launched from" buffers]
set order {
  "SRAM data (wd_in)" "SRAM address (addr_in)" "SRAM enable (ce_in, we_in)" "register (D)"
  "output port" "scan input (SI)" "scan enable (SE)" "clock gate ENA"
}
set rows [lsort -command {apply {{a b} {
  set rank_a [lsearch -exact $::order [lindex $a 0]]
  set rank_b [lsearch -exact $::order [lindex $b 0]]
  if {$rank_a < 0} { set rank_a 99 }
  if {$rank_b < 0} { set rank_b 99 }
  if {$rank_a != $rank_b} { return [expr {$rank_a - $rank_b}] }
  return [string compare $a $b]
}}} [dict keys $classes]]
foreach row $rows {
  lassign $row endpoint start
  say [format "%-28s %-24s %8d" $endpoint $start [dict get $classes $row]]
}
say [format "%-53s %8d" total [llength $holds]]
if {[dict size $mixed]} {
  say ""
  say "Buffers that reach several endpoint classes"
  foreach combination [lsort [dict keys $mixed]] {
    say [format "%-66s %8d" $combination [dict get $mixed $combination]]
  }
}
close $report
puts "HOLD-BUFFERS DONE: [llength $holds] hold buffers classified"
