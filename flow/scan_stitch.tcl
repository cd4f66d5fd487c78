# Scan chains stitched by location on the globally placed design
source $::env(FLOW_DIR)/common.tcl

read_db $::env(SPARE_DIR)/$::env(DESIGN_TOP).odb
set block [ord::get_db_block]
set out $::env(SCAN_DIR)
set chain_count $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# every scan flop, the CSR flops behind clock_mux too
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  lassign [centre $inst] x y
  lappend flops [list $y $x $inst]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: $flop_count scan flops for $chain_count chains"
}

# The flops are cut into 16 horizontal bands of equal count, south to north,
# and each band is chained west to east. The chain whose scan_in pin is
# lowest on the west edge takes the lowest band, so no two chains cross
# between the pins and their bands. No chain can end on a synchronizer's
# first stage, because the design has no synchronizer.
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend inputs [list [$box yMin] $chain]
}
set inputs [lsort -integer -index 0 $inputs]

set short [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set band 0} {$band < $chain_count} {incr band} {
  set length [expr {$short + ($band < $long_chains ? 1 : 0)}]
  set members [lsort -integer -index 1 [lrange $flops $start [expr {$start + $length - 1}]]]
  dict set chains [lindex $inputs $band 1] $members
  incr start $length
}

# stitching
set tie_net [$block findNet scan_tie]
set report [open $out/chains.txt w]
puts $report [format "%-5s  %6s  %-8s  %-50s  %s" chain length scan_out "first flop" "last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach member [dict get $chains $chain] {
    set inst [lindex $member 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $output connect $previous
    }
  }

  # scan_out is driven by the buffer that synthesis put after the tie cell
  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne [lindex $::env(BUFFER_CELL) 0]} {
    error "scan: scan_out\[$chain\] has no buffer driver"
  }
  set buffer_input [$driver findITerm [lindex $::env(BUFFER_CELL) 1]]
  $buffer_input disconnect
  $buffer_input connect $previous

  # Each SDFH passes its data on inverted through QN.
  set members [dict get $chains $chain]
  set length [llength $members]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $report [format "%-5d  %6d  %-8s  %-50s  %s" $chain $length $polarity \
    [string map {\\ ""} [[lindex $members 0 2] getName]] [string map {\\ ""} [[lindex $members end 2] getName]]]
}
close $report

# scan enable tree
# scan_en is held by case analysis in the functional mode, so neither
# buffer_ports nor repair_design buffer it, and it would reach every flop as
# one net. The loads are sorted along the longer side of their box and cut
# into at most SCAN_ENABLE_FANOUT groups, again for each group until it fits
# one buffer, and each group's buffer sits at its centre.
set enable_master [[ord::get_db] findMaster [lindex $::env(SCAN_ENABLE_CELL) 0]]
set enable_input [lindex $::env(SCAN_ENABLE_CELL) 1]
set enable_output [lindex $::env(SCAN_ENABLE_CELL) 2]
set fanout $::env(SCAN_ENABLE_FANOUT)
set enable_buffers 0
proc drive_group {driver_net loads} {
  global block enable_master enable_input enable_output fanout enable_buffers
  if {[llength $loads] <= $fanout} {
    foreach load $loads {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $driver_net
    }
    return
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set parts [expr {min($fanout, int(ceil([llength $loads] / double($fanout))))}]
  set size [expr {int(ceil([llength $loads] / double($parts)))}]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    incr enable_buffers
    set buffer [odb::dbInst_create $block $enable_master scan_en_buffer_$enable_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm $enable_input] connect $driver_net
    set net [odb::dbNet_create $block scan_en_net_$enable_buffers]
    [$buffer findITerm $enable_output] connect $net
    drive_group $net $group
  }
}
set enable_net [port_net scan_en]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  lassign [centre [$iterm getInst]] x y
  lappend enable_loads [list $x $y $iterm]
}
drive_group $enable_net $enable_loads
puts "scan: [llength $enable_loads] scan_en loads behind $enable_buffers buffers"

# ties left without loads, the one that held the scan inputs among them
if {[llength [$tie_net getITerms]] != 1} {
  error "scan: [$tie_net getName] still has loads"
}
foreach iterm [$block getITerms] {
  if {![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    set inst [$iterm getInst]
    puts "scan: removing [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan: $flop_count flops in $chain_count chains of $short to [expr {$short + ($long_chains ? 1 : 0)}]"
write_db $out/$::env(DESIGN_TOP).odb
