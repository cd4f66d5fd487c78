# Floorplan: outline, macros, pins and taps
source $::env(FLOW_DIR)/common.tcl

set out $::env(FLOORPLAN_DIR)
read_db $::env(SCAN_SWAP_DIR)/$::env(DESIGN_TOP).odb
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# core size from the area with scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was fixed at RTL freeze, when the netlist (6,634 um2 of cells
# with scan flops and 14,396 um2 of macros) filled the core to 52% at an
# aspect of 4, and it stays for later changes of the logic.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $::env(CORE_UTILIZATION_MAX)} {
  error [format "floorplan: %.1f%% of the frozen core is taken, over %.0f%%" [expr {100.0 * $utilization}] [expr {100.0 * $::env(CORE_UTILIZATION_MAX)}]]
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by master and instance path
set payload {}
set next_pointer {}
set descriptor {}
set header {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp $::env(PAYLOAD_PATTERN) $name -> bank quarter]} {
    dict set payload $bank $quarter $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp $::env(NEXT_POINTER_PATTERN) $name -> bank]} {
    dict set next_pointer $bank $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp $::env(DESCRIPTOR_PATTERN) $name]} {
    lappend descriptor $inst
  } elseif {$master eq "fakeram_256x128" && [regexp $::env(HEADER_PATTERN) $name]} {
    lappend header $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) matches no placement rule"
  }
}
set payload_count 0
dict for {bank quarters} $payload {
  incr payload_count [dict size $quarters]
}
if {$payload_count != 16 || [dict size $next_pointer] != 4 || [llength $descriptor] != 1 || [llength $header] != 1} {
  error "floorplan: found $payload_count payload, [dict size $next_pointer] next-pointer, [llength $descriptor] descriptor and [llength $header] header macros, expected 16, 4, 1 and 1"
}

# Columns along the length, west to east: each bank is a back-to-back payload
# pair with its next-pointer macro beside it, and the descriptor and header
# macros stand in the centre. The free width is shared equally by the gaps.
set payload_width 16.72
set payload_height 42.0
set pointer_width 8.36
set header_height 84.0
set pointer_channel $::env(POINTER_CHANNEL)
set centre_channel $::env(CENTRE_CHANNEL)
set bank_width [expr {2 * $payload_width + $pointer_channel + $pointer_width}]
set centre_width [expr {$pointer_width + $centre_channel + $payload_width}]
set gap [expr {($core_width - 4 * $bank_width - $centre_width) / 7.0}]
if {$gap < $::env(MIN_CHANNEL)} {
  error "floorplan: gaps of [format %.1f $gap] um between macro columns are under $::env(MIN_CHANNEL) um"
}

# x on the placement sites, rounded up so that abutted macros never overlap,
# and y on the M4 tracks (0.048 um)
proc site_x {x} {
  return [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
}
proc place {inst x y orientation} {
  set x [site_x $x]
  set y [expr {0.048 * round($y / 0.048)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set north [expr {$core_top - $payload_height}]
set x [expr {$core_left + $gap}]
set orientation {0 R0 1 MY 2 R0 3 MY}
foreach bank {0 1 2 3} {
  if {$bank == 2} {
    # centre column
    place [lindex $descriptor 0] $x $north MY
    place [lindex $header 0] [expr {$x + $pointer_width + $centre_channel}] $core_bottom R0
    set x [expr {$x + $centre_width + $gap}]
  }
  # Quarters 0 and 1 hold bits 127:0 against the north edge, 2 and 3 hold
  # 255:128 against the south edge. Each pair faces its pins outward.
  set left [site_x $x]
  set right [site_x [expr {$left + $payload_width}]]
  set pair_x [dict create 0 $left 1 $right 2 $left 3 $right]
  dict for {quarter inst} [dict get $payload $bank] {
    set y [expr {$quarter < 2 ? $north : $core_bottom}]
    place $inst [dict get $pair_x $quarter] $y [dict get $orientation $quarter]
  }
  place [dict get $next_pointer $bank] [expr {$right + $payload_width + $pointer_channel}] $north R0
  set x [expr {$x + $bank_width + $gap}]
}

# keep-out around every macro
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin_dbu [expr {round($halo * [$block getDefUnits])}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin_dbu}] [expr {[$box yMin] - $margin_dbu}] \
    [expr {[$box xMax] + $margin_dbu}] [expr {[$box yMax] + $margin_dbu}]]
}

# pins
# The flit buses' bits 127:0 go on the north half of their edge and 255:128
# on the south half, in line with the macros that hold them. Control pins take
# a band at the middle, where the clock enters.
set middle [expr {$die_height / 2.0}]
set band $::env(PIN_CENTRE_BAND)
set low [format %.3f [expr {$middle - $band / 2.0}]]
set high [format %.3f [expr {$middle + $band / 2.0}]]
set top [format %.3f $die_height]

place_pin -pin_name clk -layer M4 -location [list 0 $middle] -pin_size {0.192 0.024} -force_to_die_boundary

proc bits {bus from to} {
  set names {}
  for {set bit $from} {$bit >= $to} {incr bit -1} {
    lappend names "${bus}\[$bit\]"
  }
  return $names
}

set_io_pin_constraint -region left:$high-$top -pin_names [concat [bits in_hdr 127 0] [bits in_data 127 0]]
set_io_pin_constraint -region left:0-$low -pin_names [bits in_data 255 128]
set_io_pin_constraint -region left:$low-$high -pin_names \
  [concat in_valid in_sop in_eop in_group_end [bits in_stream 2 0] vd_valid vd_pass [bits vd_stream 2 0] \
     [bits cr_slot 7 0] [bits cr_group 7 0] rst_n scan_en test_mode [bits scan_in 15 0]]

set_io_pin_constraint -region right:$high-$top -pin_names [concat [bits eg_hdr 127 0] [bits eg_data 127 0]]
set_io_pin_constraint -region right:0-$low -pin_names [bits eg_data 255 128]
set east_control {}
foreach port [get_ports {eg_valid eg_ready eg_sop eg_eop eg_stream* eg_poison eg_credit* axil_* irq csr_clk csr_rst_n scan_out*}] {
  lappend east_control [get_name $port]
}
set_io_pin_constraint -region right:$low-$high -pin_names $east_control

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# taps
# Macros sit flush with the north and south core edges. Row pieces under 14 um
# would get no tap, so the narrow channels beside the next-pointer and
# descriptor macros keep no rows and serve only for routing.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

report_design_area
write_db $out/$::env(DESIGN_TOP).odb
