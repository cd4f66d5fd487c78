# Second revision (slot reserve) as a netlist change on the metal-fix revision's routed database
source $::env(FLOW_DIR)/common.tcl

read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics
dont_use_cells
set block [ord::get_db_block]
set out $::env(ECO_OUT_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The start is filled. Its fill comes out here and goes in again once the new
# cells are legal, and the unfilled copy is the start of the frozen check.
remove_fillers
write_db $out/start.odb

# the base as it stands
set base_masters {}
set base_places {}
set base_pins {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set base_masters $name [[$inst getMaster] getName]
  dict set base_places $name [$inst getLocation]
  dict lappend registers [lindex [split [string map {\\ ""} $name] \$] 0] $inst
}
foreach net [$block getNets] {
  dict set base_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

global_route -start_incremental

# lookup by register name
# Registers keep the names that synthesis gives them (the RTL name and a
# suffix such as $_SDFF_PN0_), in the base and in the patched synthesis alike.
# Gates and nets are found from them by structure only.
proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single register or cell named $name"
  }
  return [dict get $registers $name]
}

# SDFH has only QN, so every register's inverted value is a net already.
proc inverted {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name drives nothing"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# gates that read a net, through any buffers, sorted by name
proc load_gates {net} {
  set gates {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend gates [$inst getName]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $gates]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# the net ahead of any buffers
proc source_net {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq "" || ![is_buffer [$iterm getInst]]} {
      return $net
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

# Nets up to $depth gates ahead of $net, buffers not counted, with their
# depth. Registers end the search.
proc fanin {net depth} {
  set found [dict create [source_net $net] 0]
  set front [list [source_net $net]]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach net $front {
      set iterm [driver $net]
      if {$iterm eq "" || [[$iterm getInst] findITerm SI] ne "NULL"} continue
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set source [source_net [$input getNet]]
        if {![dict exists $found $source]} {
          dict set found $source $level
          lappend next $source
        }
      }
    }
    set front $next
  }
  return $found
}

# new cells
# Each output net is named after its cell with _out added, because Yosys
# reads no netlist in which a cell and a net share a name.
set new_cells {}
set targets {}
proc add_cell {master name inputs} {
  global block new_cells
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block ${name}_out]
  [$cell findITerm Y] connect $output
  lappend new_cells $cell
  return $output
}

proc place_near {cells insts} {
  global targets
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  foreach cell $cells {
    dict set targets $cell [list $x $y]
  }
  return [list $x $y]
}

proc bits {prefix first last} {
  set nets {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend nets [inverted "$prefix\[$bit\]"]
  }
  return $nets
}

# slot_reserve register
# The register takes the name that the patched synthesis gives it, so that
# equivalence pairs it without a search.
set synth_file [open $::env(ECO_SYNTH_NETLIST)]
set synth_text [read $synth_file]
close $synth_file
if {![regexp {\n\s*DFFHQNx\d_ASAP7_75t_\w+\s+\\?(slot_reserve\$\S+)\s*\(} $synth_text -> reserve_name]} {
  error "eco: no slot_reserve register in $::env(ECO_SYNTH_NETLIST)"
}
unset synth_text
set reserve [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $reserve_name]
set reserve_n [odb::dbNet_create $block eco_slot_reserve_n]
[$reserve findITerm QN] connect $reserve_n
lappend new_cells $reserve

# CTRL write
# Word address 1 with byte strobe 0, two cycles after the handshake. The
# register holds its value through the mux, and the reset pipe's last stage
# clears it.
set reset_n [inverted u_csr.u_reset_pipe.stage_n\[1\]]
set address_n [bits u_csr.write_address 0 9]
set write_low [add_cell AND5x1_ASAP7_75t_L eco_ctrl_write_low \
  [list A [lindex $address_n 1] B [lindex $address_n 2] C [lindex $address_n 3] D [lindex $address_n 4] E [lindex $address_n 5]]]
set write_high [add_cell AND4x1_ASAP7_75t_L eco_ctrl_write_high \
  [list A [lindex $address_n 6] B [lindex $address_n 7] C [lindex $address_n 8] D [lindex $address_n 9]]]
# The write is the fix's gated one, so a CTRL write stops at the reset edge too.
set commit_n [$block findNet metal_write_commit_n]
if {$commit_n eq "NULL"} {
  error "eco: no net metal_write_commit_n from the metal fix"
}
set write_hit [add_cell NOR3x1_ASAP7_75t_L eco_ctrl_write_hit \
  [list A $commit_n B [inverted u_csr.write_strobe\[0\]] C [lindex $address_n 0]]]
set select_n [add_cell NAND3x1_ASAP7_75t_L eco_ctrl_write_select_n [list A $write_low B $write_high C $write_hit]]
set select [add_cell INVx1_ASAP7_75t_L eco_ctrl_write_select [list A $select_n]]
set hold_n [add_cell OA22x2_ASAP7_75t_L eco_ctrl_hold_n \
  [list A1 $select_n A2 [inverted u_csr.write_data\[0\]] B1 $select B2 $reserve_n]]
set reserve_next [add_cell NOR2x1_ASAP7_75t_L eco_slot_reserve_next [list A $reset_n B $hold_n]]
[$reserve findITerm D] connect $reserve_next
set write_cells [lrange $new_cells end-6 end]
set write_place [place_near $write_cells [lmap bit {0 1 2 3 4 5 6 7 8 9} {register u_csr.write_address\[$bit\]}]]

# CTRL read-back
# Bit 0 of the read data register gets the CTRL term ORed into its D input,
# which already carries the reset.
set read_data [register axil_rdata\[0\]]
set read_word [[$read_data findITerm D] getNet]
set address_n [bits u_csr.read_address 0 9]
set read_low [add_cell AND5x1_ASAP7_75t_L eco_ctrl_read_low \
  [list A [lindex $address_n 1] B [lindex $address_n 2] C [lindex $address_n 3] D [lindex $address_n 4] E [lindex $address_n 5]]]
set read_high [add_cell AND4x1_ASAP7_75t_L eco_ctrl_read_high \
  [list A [lindex $address_n 6] B [lindex $address_n 7] C [lindex $address_n 8] D [lindex $address_n 9]]]
set read_hit [add_cell NOR3x1_ASAP7_75t_L eco_ctrl_read_hit [list A [lindex $address_n 0] B $reserve_n C $reset_n]]
[$read_data findITerm D] disconnect
set read_bit [add_cell AO31x2_ASAP7_75t_L eco_ctrl_read_bit [list A1 $read_low A2 $read_high A3 $read_hit B $read_word]]
[$read_data findITerm D] connect $read_bit
place_near [lrange $new_cells end-3 end] [concat [list $read_data] [lmap bit {0 1 2 3 4 5 6 7 8 9} {register u_csr.read_address\[$bit\]}]]

# reserve_idle is high unless the reserve is on and more than 960 slots are
# in use (occupancy[10], or occupancy[9:6] all set with any lower bit).
set occupancy_n [bits occupancy 0 10]
set occupancy_low [add_cell AND3x1_ASAP7_75t_L eco_occupancy_low \
  [list A [lindex $occupancy_n 0] B [lindex $occupancy_n 1] C [lindex $occupancy_n 2]]]
set occupancy_mid [add_cell AND3x1_ASAP7_75t_L eco_occupancy_mid \
  [list A [lindex $occupancy_n 3] B [lindex $occupancy_n 4] C [lindex $occupancy_n 5]]]
set occupancy_high [add_cell OR4x1_ASAP7_75t_L eco_occupancy_high \
  [list A [lindex $occupancy_n 6] B [lindex $occupancy_n 7] C [lindex $occupancy_n 8] D [lindex $occupancy_n 9]]]
set occupancy_ok [add_cell AO21x1_ASAP7_75t_L eco_occupancy_ok [list A1 $occupancy_low A2 $occupancy_mid B $occupancy_high]]

# At the fast corner the CSR flops are clocked about 130 ps ahead of the
# allocator's, and the reserve bit reached the counters 16 ps too early for
# hold on the first try (eco_rev_1). Four buffers, about 40 ps there, go
# between the register and the credit logic, which has hundreds of ps of
# setup to spare on that path.
set reserve_delayed $reserve_n
for {set step 1} {$step <= 4} {incr step} {
  set reserve_delayed [add_cell BUFx2_ASAP7_75t_L eco_reserve_delay_$step [list A $reserve_delayed]]
}
set reserve_idle [add_cell AO21x2_ASAP7_75t_L eco_reserve_idle [list A1 [lindex $occupancy_n 10] A2 $occupancy_ok B $reserve_delayed]]
set occupancy_place [place_near [lrange $new_cells end-8 end] [lmap bit {0 1 2 3 4 5 6 7 8 9 10} {register occupancy\[$bit\]}]]

# grant of each stream
# The grant net is the nearest net that lies within two gates of both the
# stream's cr_slot register D input and its count gate enable, is driven by
# no register and lies ahead of no other stream's cr_slot register. It feeds
# the credit register, the count gate and both counters, and all of them move
# to the new grant.
proc credit_register {stream} {
  set net [[[ord::get_db_block] findBTerm "cr_slot\[$stream\]"] getNet]
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      error "eco: cr_slot\[$stream\] has no register behind it"
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      error "eco: cr_slot\[$stream\] is driven through [[$inst getMaster] getName]"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}
set credit_cones {}
for {set stream 0} {$stream < 8} {incr stream} {
  dict set credit_cones $stream [fanin [[[credit_register $stream] findITerm D] getNet] 2]
}

set grants {}
for {set stream 0} {$stream < 8} {incr stream} {
  set gate [register u_allocator.g_stream\[$stream\].u_count_gate.u_icg]
  set enable_cone [fanin [[$gate findITerm ENA] getNet] 2]
  set candidates {}
  dict for {net depth} [dict get $credit_cones $stream] {
    if {![dict exists $enable_cone $net]} continue
    set shared 0
    for {set other 0} {$other < 8} {incr other} {
      if {$other != $stream && [dict exists [dict get $credit_cones $other] $net]} {
        set shared 1
      }
    }
    set source [driver $net]
    if {$source ne "" && [[$source getInst] findITerm SI] ne "NULL"} {
      set shared 1
    }
    if {!$shared} {
      lappend candidates [list $depth $net]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  if {![llength $candidates]} {
    error "eco: stream $stream has no grant candidate"
  }
  set nearest {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] == [lindex $candidates 0 0]} {
      lappend nearest [lindex $candidate 1]
    }
  }
  set nearest [lsort -command compare_names $nearest]

  # Synthesis can leave the grant as two nets that only ever meet in one
  # product (the limit compare and the margin terms). Gating either factor
  # then gates the grant in every gate that reads it.
  set loads [load_gates [lindex $nearest 0]]
  foreach net [lrange $nearest 1 end] {
    if {[load_gates $net] ne $loads} {
      error "eco: stream $stream has [llength $nearest] grant candidates that feed different gates"
    }
  }
  set grant [lindex $nearest 0]
  puts "eco: stream $stream grant [$grant getName], driven by [[[driver $grant] getInst] getName]"
  dict set grants $stream $grant
}

# The grant drivers are base cells that stay, so the timing of both
# databases can be taken through them.
set grant_file [open $out/grant_pins.txt w]
dict for {stream grant} $grants {
  set iterm [driver $grant]
  puts $grant_file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $grant_file

# reserve_stop per stream
# held_small is held[s] <= 256: bits 10 and 9 clear, and bit 8 clear or every
# lower bit clear. The new grant is the old one with reserve_idle or held_small.
for {set stream 0} {$stream < 8} {incr stream} {
  set held_n [bits u_allocator.g_stream\[$stream\].held 0 10]
  set low [add_cell AND4x1_ASAP7_75t_L eco_held_low_$stream \
    [list A [lindex $held_n 0] B [lindex $held_n 1] C [lindex $held_n 2] D [lindex $held_n 3]]]
  set mid [add_cell AND4x1_ASAP7_75t_L eco_held_mid_$stream \
    [list A [lindex $held_n 4] B [lindex $held_n 5] C [lindex $held_n 6] D [lindex $held_n 7]]]
  set ninth [add_cell AO21x1_ASAP7_75t_L eco_held_ninth_$stream [list A1 $low A2 $mid B [lindex $held_n 8]]]
  set small [add_cell AND3x1_ASAP7_75t_L eco_held_small_$stream [list A $ninth B [lindex $held_n 9] C [lindex $held_n 10]]]
  place_near [lrange $new_cells end-3 end] [lmap bit {0 1 2 3 4 5 6 7 8 9 10} {register u_allocator.g_stream\[$stream\].held\[$bit\]}]

  set grant [dict get $grants $stream]
  set loads {}
  foreach iterm [$grant getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set grant_new [add_cell OA21x2_ASAP7_75t_L eco_grant_$stream [list A1 $reserve_idle A2 $small B $grant]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $grant_new
  }
  place_near [list [lindex $new_cells end]] [list [[driver $grant] getInst]]
}

# scan chains of the base
# Each chain is followed from its scan_in port, from SI to QN, through any
# buffers on the way (port buffers, and hold buffers that repair put ahead of
# an SI). For each flop we keep the pin on its QN net where the path to the
# next SI starts, and whether that path carries nothing else.
proc next_scan_input {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $iterm 1]
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set sole [expr {[llength [$output getITerms]] == 2 && ![llength [$output getBTerms]]}]
      foreach result [next_scan_input $output] {
        lassign $result scan_input first alone
        lappend found [list $scan_input $iterm [expr {$sole && $alone}]]
      }
    }
  }
  return $found
}

set chain_count $::env(SCAN_CHAINS)
set chains {}
set chain_of {}
set links {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while 1 {
    set found [next_scan_input $net]
    if {![llength $found]} break
    if {[llength $found] > 1} {
      error "eco: chain $chain forks after [llength $members] flops"
    }
    lassign [lindex $found 0] scan_input first alone
    if {[llength $members]} {
      dict set links [[lindex $members end] getName] [list $first $alone]
    }
    set inst [$scan_input getInst]
    lappend members $inst
    dict set chain_of [$inst getName] $chain
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain $members
}
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [lsearch -exact $new_cells $inst] < 0} {
    incr scan_flops
  }
}
if {$longest - $shortest > 1 || [tcl::mathop::+ {*}$lengths] != $scan_flops} {
  error "eco: chains of $shortest to $longest flops do not cover every scan flop"
}
puts "eco: $chain_count chains of $shortest to $longest flops"

# csr_clk leaves
# A leaf of the free-running CSR clock reaches the clock mux through clock
# buffers and inverters only. Leaves behind a clock gate are left out, because
# the register must see every edge.
proc clock_root {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    if {[string map {\\ ""} [$inst getName]] eq $::env(CSR_CLOCK_MUX)} {
      return $inst
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The register goes next to the nearest flop on such a leaf in one of the
# shorter chains, takes that flop's clock and scan enable, and follows it in
# its chain. The path from that flop to the next SI must carry nothing else,
# because it moves to the new register's QN whole, hold buffers and all.
set centre [list [expr {([lindex $write_place 0] + [lindex $occupancy_place 0]) / 2}] \
  [expr {([lindex $write_place 1] + [lindex $occupancy_place 1]) / 2}]]
set leaf_roots {}
set best ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [lsearch -exact $new_cells $inst] >= 0} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_roots [$leaf getName]]} {
    dict set leaf_roots [$leaf getName] [expr {[clock_root $leaf] ne ""}]
  }
  if {![dict get $leaf_roots [$leaf getName]]} continue
  set chain [dict get $chain_of [$inst getName]]
  set members [dict get $chains $chain]
  if {[llength $members] != $shortest || ![dict exists $links [$inst getName]] || ![lindex [dict get $links [$inst getName]] 1]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst $chain]
  }
}
if {$best eq ""} {
  error "eco: no flop on a csr_clk leaf in a short chain"
}
lassign $best distance previous chain
set members [dict get $chains $chain]
set following [lindex [dict get $links [$previous getName]] 0]
set chain_net [[$previous findITerm QN] getNet]
foreach {pin net} [list CLK [[$previous findITerm CLK] getNet] SE [[$previous findITerm SE] getNet] SI $chain_net] {
  [$reserve findITerm $pin] connect $net
}
$following disconnect
$following connect $reserve_n
place_near [list $reserve] [list $previous]
set members [linsert $members [expr {[lsearch -exact $members $previous] + 1}] $reserve]
dict set chains $chain $members
puts "eco: [$reserve getName] on [[[$previous findITerm CLK] getNet] getName], chain $chain after [$previous getName]"

# chain list, in the form that the scan checks read
set report [open $out/chains.txt w]
puts $report [format "%-5s  %6s  %-8s  %-50s  %s" chain length scan_out "first flop" "last flop"]
dict for {chain members} $chains {
  set length [llength $members]
  puts $report [format "%-5d  %6d  %-8s  %-50s  %s" $chain $length [expr {$length % 2 ? "inverted" : "true"}] \
    [string map {\\ ""} [[lindex $members 0] getName]] [string map {\\ ""} [[lindex $members end] getName]]]
}
close $report

# placement
# New cells start at the centre of what they read, and only they move:
# every base cell is locked while the placer legalizes them.
foreach cell $new_cells {
  $cell setLocation {*}[dict get $targets $cell]
  $cell setPlacementStatus PLACED
}
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# budget
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_masters $name]} {
    incr added
  } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $base_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set farthest 0
foreach cell $new_cells {
  lassign [dict get $targets $cell] x y
  lassign [$cell getLocation] px py
  set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
}
puts [format "eco: %d cells added, %d resized, %d moved; new cells within %.1f um of their targets" \
  $added $resized $moved [expr {$farthest / double([$block getDefUnits])}]]
if {$added + $resized + $moved > $::env(ECO_CELL_BUDGET)} {
  error "eco: [expr {$added + $resized + $moved}] cells changed, over the budget of $::env(ECO_CELL_BUDGET)"
}

# routing
# Nets whose pins changed lose their wires, and only they are routed again.
# The router keeps every other wire as it is.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq $pins} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

set handle [open $out/drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "eco: $violations violations left"

set report [open $out/eco.rpt w]
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $violations"
close $report

write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
write_verilog $out/$::env(DESIGN_TOP).v
