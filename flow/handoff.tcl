# Hand-off views of a routed database, one corner a session
source $::env(FLOW_DIR)/common.tcl

set top $::env(DESIGN_TOP)
set corner $::env(FLOW_CORNERS)
set suffix [dict get $corner_suffix $corner]
set out $::env(HANDOFF_DIR)
set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : $top}]
set odb [expr {[info exists ::env(HANDOFF_ODB)] ? $::env(HANDOFF_ODB) : "$::env(FINAL_DIR)/$top.odb"}]
if {[info exists ::env(HANDOFF_VIEWS)]} {
  set views $::env(HANDOFF_VIEWS)
} elseif {$corner eq "slow"} {
  set views {lef liberty}
} else {
  set views liberty
}

read_db $odb
set cell [[ord::get_db_block] getName]

if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/$revision.lef
  puts "handoff: $out/$revision.lef"
}
if {"liberty" ni $views} {
  exit
}

# parasitics
# Sign-off's own extraction is read where it is given. Without it the slow
# session extracts, and the other corners read its file.
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  if {$corner eq "slow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/$revision.spef
  }
  read_spef $out/$revision.spef
}

# constraints
# The model is written from the functional SDC without set_driving_cell and
# set_load. write_timing_model adds the clock port's driving cell to every
# arc, and counts a port's load once in the clock-to-output delay and again
# in the table over load.
set file [open $::env(SDC_FUNC)]
set text [read $file]
close $file
regsub -all -line {^[ \t]*(set_driving_cell|set_load)[ \t].*$} $text {} text
if {[regexp {set_driving_cell|set_load} $text]} {
  error "handoff: set_driving_cell or set_load left in $::env(SDC_FUNC) after the filter"
}
set sdc [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] handoff_[pid].sdc]
set file [open $sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc

# Several corners in one session would give the fast view the slow
# clock-to-output, so each corner is written alone.
set lib $out/${revision}_$suffix.lib
write_timing_model -library_name ${revision}_$suffix -cell_name $cell $lib
puts "handoff: $lib"
