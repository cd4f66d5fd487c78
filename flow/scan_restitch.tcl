# Scan chains stitched again along the built clock tree
source $::env(FLOW_DIR)/common.tcl

read_db $::env(TREE_DIR)/$::env(DESIGN_TOP).odb
set block [ord::get_db_block]
set out $::env(RESTITCH_DIR)
set chain_count $::env(SCAN_CHAINS)
set buffer_master [lindex $::env(BUFFER_CELL) 0]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The chain ends of the first stitching: the net that reaches the first SI
# from scan_in (after any port buffer), and the input of the buffer chain that
# drives scan_out.
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  dict set heads $chain $net

  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set input ""
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  if {$input eq ""} {
    error "restitch: scan_out\[$chain\] has no buffer driver"
  }
  dict set tails $chain $input
}

# Flops are grouped by the leaf net that clocks them. Flops of one leaf sit
# close together and see almost the same clock, so a chain that runs through
# a leaf's flops one after another needs no hold buffers inside it, and only
# the steps between leaves can.
set leaves {}
set flop_count 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} continue
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [$leaf getName] [list $x $y $inst]
  incr flop_count
}
set groups {}
dict for {leaf members} $leaves {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
  lappend groups [list $y $x [lsort -integer -index 0 $members]]
}
puts "restitch: $flop_count scan flops on [llength $groups] clock leaves"

# Leaves are taken south to north into 16 bands of equal count, a leaf
# split where a band fills up, and each band runs west to east by leaf.
set groups [lsort -real -index 0 $groups]
set order {}
foreach group $groups {
  foreach member [lindex $group 2] {
    lappend order [list [lindex $group 1] [lindex $member 0] [lindex $member 2]]
  }
}
set inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend inputs [list [$box yMin] $chain]
}
set inputs [lsort -integer -index 0 $inputs]
set short [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set band 0} {$band < $chain_count} {incr band} {
  set length [expr {$short + ($band < $long_chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set members [lsort -real -index 0 $members]
  dict set chains [lindex $inputs $band 1] $members
  incr start $length
}

# stitching
set old_nets {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} continue
  lappend old_nets [$scan_input getNet]
  $scan_input disconnect
}
set report [open $out/chains.txt w]
puts $report [format "%-5s  %6s  %-8s  %-50s  %s" chain length scan_out "first flop" "last flop"]
set steps 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [dict get $heads $chain]
  set previous_leaf ""
  set members [dict get $chains $chain]
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $output connect $previous
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr steps
    }
    set previous_leaf $leaf
  }
  set tail [dict get $tails $chain]
  $tail disconnect
  $tail connect $previous

  set length [llength $members]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $report [format "%-5d  %6d  %-8s  %-50s  %s" $chain $length $polarity \
    [string map {\\ ""} [[lindex $members 0 2] getName]] [string map {\\ ""} [[lindex $members end 2] getName]]]
}
close $report
puts "restitch: $steps steps between clock leaves"

# Buffers that placement repair put on the old scan paths now drive
# nothing, and go with their nets. The nets are taken in id order. Sorted as
# handles they would follow memory addresses, and the order of the destroys
# decides which ids the CTS stage's new cells take.
set removed 0
set nets {}
foreach net $old_nets {
  if {$net ne "NULL"} {
    lappend nets [list [$net getId] $net]
  }
}
set nets [lmap pair [lsort -integer -unique -index 0 $nets] {lindex $pair 1}]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend next $input_net
  }
  set nets $next
}
puts "restitch: $removed buffers removed from the old scan paths"
puts "restitch: $flop_count flops in $chain_count chains of $short to [expr {$short + ($long_chains ? 1 : 0)}]"

write_db $out/$::env(DESIGN_TOP).odb
