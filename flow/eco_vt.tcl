# Last setup repair on the routed database: threshold swaps only
# Each LVT cell on a path that misses setup at SS by less than the margin is
# swapped for its SLVT twin. The twins have the same outline, pins and
# obstructions (only the threshold implant layers differ in the kit's LEF),
# so no wire changes and the extraction that the pass reads stays valid for
# the result. A cell whose output has less hold slack than VT_SWAP_HOLD_PS at
# FF is left alone, since the faster cell takes hold slack from every path
# through it. Flops take part only in a last phase, as launching flops of the
# paths that no data cell is left to mend (swap_launch_flops).
source $::env(FLOW_DIR)/common.tcl

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
load_parasitics
# The swaps leave the SPEF's annotation of the nets they touch stale (the
# first probe's timing after them read -1018 ps where a new session read
# 0.0 ps), so it is read again after each pass.
proc read_parasitics {} {
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}
read_parasitics
# after the parasitics, so that the port delays count from the register
# clock pin that they give (flow/eco.tcl)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set out $::env(ECO_DIR)
# slacks in the SDC's unit, ps
set margin $::env(VT_SWAP_MARGIN_PS)
set hold_floor $::env(VT_SWAP_HOLD_PS)
set from_suffix $::env(VT_SWAP_FROM)
set to_suffix $::env(VT_SWAP_TO)

proc timing_summary {} {
  with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
  }
  return [string trim $text]
}
set before [timing_summary]


# The flop phase. Once no data cell is left to swap, a flop that launches a
# path still within the margin takes its SLVT twin, which has a shorter
# clock-to-output delay. Its clock pin loads the leaf 0.014 fF more at SS
# (0.476 against 0.462 fF, SDFHx1), under 0.1% of a leaf's load, so the
# tree is unchanged in effect. The shorter clock-to-output takes hold slack
# from every path that the flop launches, so a flop is swapped only if its
# outputs have at least VT_SWAP_FLOP_HOLD_PS of hold slack. On the probe of
# u_writer.in_valid_q (runs/release_20.rst) the swap took 5.0 ps from the
# hold slack through its output at FF (27.9 to 22.9 ps), so a floor of 20 ps
# keeps the 10 ps margin for twice that gain. A flop whose output is a clock
# is left alone.
proc swap_launch_flops {paths} {
  global swapped skipped_hold flops_swapped flop_hold_floor from_suffix to_suffix
  set starts {}
  foreach path $paths {
    set pin [get_property $path startpoint]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    dict set starts [get_full_name $inst] $inst
  }
  set count 0
  foreach name [dict keys $starts] {
    if {[dict exists $swapped $name] || [dict exists $skipped_hold $name]} continue
    set db_inst [sta::sta_to_db_inst [dict get $starts $name]]
    if {$db_inst eq "NULL" || $db_inst eq ""} {
      error "eco_vt: instance $name of a path is not in the database"
    }
    set master [[$db_inst getMaster] getName]
    if {![string match "*$from_suffix" $master]} continue
    if {![regexp {^(SDFH|DFFH)} $master] || [$db_inst isDoNotTouch]} continue
    set twin [string range $master 0 end-[string length $from_suffix]]$to_suffix
    if {[get_lib_cells -quiet */$twin] eq ""} continue
    set ok 1
    foreach iterm [$db_inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set ok 0
      }
      set slack [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack ne "" && $slack < $flop_hold_floor} {
        set ok 0
      }
    }
    if {!$ok} {
      dict set skipped_hold $name 1
      continue
    }
    if {![replace_cell [dict get $starts $name] $twin]} {
      error "eco_vt: $name could not take $twin"
    }
    dict set swapped $name $master
    dict set flops_swapped $name $master
    puts "eco_vt: launching flop $name to $twin"
    incr count
  }
  return $count
}

set flop_hold_floor $::env(VT_SWAP_FLOP_HOLD_PS)
set swapped {}
set skipped_hold {}
set flops_swapped {}
# Two phases: data cells until a pass finds none left to swap, then the
# flops that launch the paths still within the margin (see below).
set flop_phase 0
for {set pass 1} {$pass <= $::env(VT_SWAP_PASSES)} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} break
  if {$flop_phase} {
    set count [swap_launch_flops $paths]
    puts "eco_vt: pass $pass, [llength $paths] endpoints within the margin, $count launching flops swapped"
    read_parasitics
    if {!$count} break
    continue
  }
  # cells of the data path: the points from the startpoint on (any clock
  # path ahead of it is left out), with no port
  set candidates {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} {
        set data 1
      }
      if {!$data || [$pin is_top_level_port]} continue
      set inst [$pin instance]
      dict set candidates [get_full_name $inst] $inst
    }
  }
  set count 0
  foreach name [dict keys $candidates] {
    if {[dict exists $swapped $name] || [dict exists $skipped_hold $name]} continue
    set db_inst [sta::sta_to_db_inst [dict get $candidates $name]]
    if {$db_inst eq "NULL" || $db_inst eq ""} {
      error "eco_vt: instance $name of a path is not in the database"
    }
    set master [[$db_inst getMaster] getName]
    if {![string match "*$from_suffix" $master]} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [$db_inst isDoNotTouch]} continue
    set twin [string range $master 0 end-[string length $from_suffix]]$to_suffix
    if {[get_lib_cells -quiet */$twin] eq ""} continue
    # Cells on a clock net stay as built: the tree's buffers and gates, and
    # the flops, whose clock pins would load their leaves differently.
    set clock_cell 0
    set hold_ok 1
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
      if {![$iterm isOutputSignal]} continue
      set slack [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack ne "" && $slack < $hold_floor} {
        set hold_ok 0
      }
    }
    if {$clock_cell} continue
    if {!$hold_ok} {
      dict set skipped_hold $name 1
      continue
    }
    if {![replace_cell [dict get $candidates $name] $twin]} {
      error "eco_vt: $name could not take $twin"
    }
    dict set swapped $name $master
    incr count
  }
  puts "eco_vt: pass $pass, [llength $paths] endpoints within the margin, $count cells swapped"
  read_parasitics
  if {!$count} {
    set flop_phase 1
  }
}

set after [timing_summary]
set report [open $out/vt.timing.rpt w]
puts $report "vt: func mode, threshold swaps on the paths within [expr {$::env(VT_SWAP_MARGIN_PS)}] ps of setup at SS"
puts $report "before\n$before\n\nafter ([dict size $swapped] cells swapped to $to_suffix, of which [dict size $flops_swapped] launching flops, [dict size $skipped_hold] left for hold)\n$after"
close $report
puts "eco_vt: [dict size $swapped] cells swapped, of which [dict size $flops_swapped] launching flops, [dict size $skipped_hold] left for their hold slack"
puts "eco_vt: before: [join [split $before \n] {, }]"
puts "eco_vt: after: [join [split $after \n] {, }]"
write_db $::env(ECO_OUTPUT)
