# Spare cell islands on the globally placed design
source $::env(FLOW_DIR)/common.tcl

read_db $::env(GLOBAL_DIR)/$::env(DESIGN_TOP).odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(SPARE_DIR)
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free standard-cell area
# A point is usable when a row covers it and no macro, with its halo and
# SPARE_MACRO_CLEARANCE more, lies under it.
set clearance [expr {round(($::env(MACRO_HALO) + $::env(SPARE_MACRO_CLEARANCE)) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc usable {x y} {
  return [expr {[inside $x $y $::row_boxes] && ![inside $x $y $::macro_boxes]}]
}

# dense regions
# Late changes land in the CSR block and in the allocator's credit logic. Each
# region is the box of the middle 80% of its registers in x and in y, so that
# a few registers placed far out do not stretch it. A pattern @NAME takes the
# registers clocked behind instance NAME (directly or through a clock gate),
# since many CSR registers are named after the ports that they drive.
proc quantile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc clocked_behind {inst source} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] eq $source} {
      return 1
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return 0
    }
    set net [$clock_input getNet]
  }
  return 0
}

set regions {}
foreach {region patterns} $::env(SPARE_REGIONS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern [split $patterns ,] {
      if {[string index $pattern 0] eq "@" ? [clocked_behind $inst [string range $pattern 1 end]] : [string match $pattern $name]} {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] < 4} {
    error "spares: region $region matches [llength $xs] registers"
  }
  set box [list [quantile $xs 0.1] [quantile $ys 0.1] [quantile $xs 0.9] [quantile $ys 0.9]]
  dict set regions $region $box
  puts [format "spares: region %s, %d registers, box (%.1f %.1f) to (%.1f %.1f) um" $region [llength $xs] \
    {*}[lmap value $box {um $value}]]
}

proc region_of {x y} {
  dict for {region box} $::regions {
    if {[inside $x $y [list $box]]} {
      return $region
    }
  }
  return ""
}

# island sites
# A grid at SPARE_PITCH over the core, with the points inside a dense region
# replaced by a grid of that region's own at no more than half the pitch.
# Points that are not standard-cell area are left out.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set half [expr {$pitch / 2}]
set sites {}
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[usable $x $y] && [region_of $x $y] eq ""} {
      lappend sites [list $x $y ""]
    }
  }
}
set regular [llength $sites]
dict for {region box} $regions {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / double($half))))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / double($half))))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
      if {[usable $x $y]} {
        lappend sites [list $x $y $region]
      }
    }
  }
}
puts "spares: [llength $sites] islands, $regular on the grid at $::env(SPARE_PITCH) um"

# logic around each site, by the gate that a fix would take
proc gate_class {master} {
  foreach {pattern class} {INV* inverter BUF* buffer NAND* nand AND* nand NOR* nor OR* nor
                           AOI* aoi OAI* oai AO* ao OA* ao XOR* xor XNOR* xor} {
    if {[string match $pattern $master]} {
      return $class
    }
  }
  return ""
}
set spare_cell {inverter INVx1 nand NAND2x1 nor NOR2x1 aoi AOI21x1 oai OAI21x1 ao AO22x1 xor XOR2x1 buffer BUFx2}
set classes [dict keys $spare_cell]
set gates {}
foreach inst [$block getInsts] {
  set class [gate_class [[$inst getMaster] getName]]
  if {$class ne "" && ![string match spare_* [$inst getName]]} {
    lappend gates [concat [centre $inst] $class]
  }
}

# Every island holds one gate of each class and SPARE_EXTRA more, taken in
# turn from the classes that are commonest within half a pitch of it.
proc island_mix {x y} {
  set counts {}
  foreach class $::classes {
    dict set counts $class 0
  }
  foreach gate $::gates {
    lassign $gate gate_x gate_y class
    if {abs($gate_x - $x) <= $::half && abs($gate_y - $y) <= $::half} {
      dict incr counts $class
    }
  }
  set mix $::classes
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  for {set extra 0} {$extra < $::env(SPARE_EXTRA)} {incr extra} {
    lappend mix [lindex $ranked [expr {2 * ($extra % ([llength $ranked] / 2))}]]
  }
  return $mix
}

# islands
set suffix [string range [lindex $::env(TIELO_CELL) 0] [string first _ [lindex $::env(TIELO_CELL) 0]] end]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL) 0]]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_tie]
set clock_net [[$block findBTerm clk] getNet]
set csr_clock_net [[[$block findInst $::env(CSR_CLOCK_MUX)] findITerm Y] getNet]
if {$scan_tie eq "NULL"} {
  error "spares: no net scan_tie for the spare flops' scan inputs"
}

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

set list [open $out/spares.txt w]
puts $list [format "%-28s %-22s %9s %9s  %-7s %s" instance cell x_um y_um region clock]
set counts {}
set area 0.0
set island 0
set protected {}
set protected_nets {}
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
  lassign $site x y region
  set name [format "spare_%02d" $island]
  incr island

  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_net]
  [$tie findITerm [lindex $::env(TIELO_CELL) 1]] connect $tie_net
  place_at $tie $x $y
  set members [list $tie]

  set mix [island_mix $x $y]
  if {$region ne ""} {
    lappend mix {*}[lrepeat $::env(SPARE_REGION_BUFFERS) buffer]
  }
  set index 0
  foreach class $mix {
    set master [$db findMaster [dict get $spare_cell $class]$suffix]
    set inst [odb::dbInst_create $block $master ${name}_${class}_$index]
    incr index
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    place_at $inst $x $y
    lappend members $inst
  }

  # The flop takes the free-running clock of its region, so the tree builder
  # hangs it on an ungated leaf, and the chains pick it up at stitching.
  set flop [odb::dbInst_create $block $flop_master ${name}_flop]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_tie
  set clock [expr {$region eq "csr" ? $csr_clock_net : $clock_net}]
  [$flop findITerm CLK] connect $clock
  place_at $flop $x $y
  lappend members $flop

  foreach inst $members {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$inst ne $flop} {
      lappend protected $inst
    }
    puts $list [format "%-28s %-22s %9.3f %9.3f  %-7s %s" [$inst getName] [$master getName] [um $x] [um $y] \
      [expr {$region eq "" ? "-" : $region}] [expr {$inst eq $flop ? [$clock getName] : "-"}]]
  }
  lappend protected_nets $tie_net
}
close $list

# Supplies first: global_connect passes over a dont_touch cell.
global_connect
foreach inst $protected {
  $inst setDoNotTouch 1
}
foreach net $protected_nets {
  $net setDoNotTouch 1
}

# counts
set report [open $out/counts.txt w]
set total 0
dict for {cell count} [lsort -stride 2 $counts] {
  puts $report [format "%-24s %5d" $cell $count]
  incr total $count
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $report [format "%-24s %5d" total $total]
puts $report [format "islands %d, %.1f um2, %.2f%% of the core" $island $area [expr {100.0 * $area / $core_area}]]
close $report
puts "spares: $total cells in $island islands, [format %.1f $area] um2"

report_design_area
write_db $out/$::env(DESIGN_TOP).odb
