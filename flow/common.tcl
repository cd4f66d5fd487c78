# Libraries, corners and parasitics shared by the OpenROAD stages
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(PLACE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

# The SRAM Liberty is one typical view, read at every corner.
set corner_suffix {slow SS fast FF typical TT}
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get $corner_suffix $corner]
  foreach vt $::env(PLACE_VT) {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${suffix}_nldm_*.lib]] {
      read_liberty -corner $corner $file
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc load_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Calibrated against sign-off's extraction of the routed signoff_1 database
  # (runs/calibration.rst): routed signal nets carry vias and detours that the
  # platform's per-um figures leave out, and the tree runs on M4 to M7 rather
  # than at the platform's 51 ohm/um.
  set_wire_rc -signal -resistance $::env(SIGNAL_WIRE_R) -capacitance $::env(SIGNAL_WIRE_C)
  set_wire_rc -clock -resistance $::env(CLOCK_WIRE_R) -capacitance $::env(CLOCK_WIRE_C)
}

proc dont_use_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# clock tree guard
# Release_15's timing stage had repair_timing swap seven clock tree buffers
# to SLVT (delaybuf_0_, clkbuf_regs_0_ and clkbuf_0_clk_regs at the top of
# the register tree, two level-1 buffers, one level-3 buffer and one SRAM
# balance buffer), which made the
# registers below them up to 30 ps earlier than the balance had left them
# and broke the port window at sign-off (runs/clocks_2.rst). Every buffer
# that drives a clock net, from the clock ports down to the
# registers, SRAMs and gates, is set dont_touch once the tree is balanced, so
# that no later repair resizes or swaps it. Clock gates are in
# DONT_USE_CELLS already and are passed through unmarked. The CSR clock mux
# is passed through unmarked too: a dont_touch pin on its select stops
# repair_design from buffering test_mode (RSZ-3006).
proc protect_clock_tree {} {
  set block [ord::get_db_block]
  set front {}
  foreach port {clk csr_clk} {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
      error "protect_clock_tree: no net $port"
    }
    lappend front $net
  }
  set seen {}
  set marked 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [$inst findITerm Y]
          dict set seen [$inst getName] 1
          $inst setDoNotTouch 1
          incr marked
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[$inst getName] eq $::env(CSR_CLOCK_MUX)} {
          dict set seen [$inst getName] 1
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[string match ICG* $master]} {
          dict set seen [$inst getName] 1
          set output [$inst findITerm GCLK]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  puts "clock tree guard: $marked buffers set dont_touch"
  return $marked
}
