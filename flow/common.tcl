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
