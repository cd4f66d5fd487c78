# Power grid: M1 and M2 rails, M5 to M7 straps, and an M8 and M9 mesh under the bumps
source $::env(FLOW_DIR)/common.tcl

read_db $::env(FLOORPLAN_DIR)/$::env(DESIGN_TOP).odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump pattern
# Each rail has its own bumps on a 50 um grid, VSS offset by 25 um from VDD in
# both directions, centred on the die. The mesh straps of each net repeat at an
# eighth of the bump pitch, so a 16 um bump covers three of its own net.
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set pitch $::env(BUMP_PITCH)
set offset $::env(BUMP_OFFSET)
set columns [expr {int(floor(($die_width - $offset) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $offset) / $pitch)) + 1}]
set vdd_x [expr {($die_width - ($columns - 1) * $pitch - $offset) / 2.0}]
set vdd_y [expr {($die_height - ($rows - 1) * $pitch - $offset) / 2.0}]
set mesh_pitch $::env(MESH_PITCH)
set mesh_width $::env(MESH_WIDTH)

# First VDD strap centred on a VDD bump column or row, VSS half a mesh pitch on.
proc strap_offset {bump origin pitch width} {
  set centre [expr {fmod($bump - $origin, $pitch)}]
  if {$centre < $width} {
    set centre [expr {$centre + $pitch}]
  }
  return [format %.3f [expr {$centre - $width / 2.0}]]
}
set m9_offset [strap_offset $vdd_x $core_x $mesh_pitch $mesh_width]
set m8_offset [strap_offset $vdd_y $core_y $mesh_pitch $mesh_width]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

set bumps [open $::env(PDN_DIR)/bumps.txt w]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$vdd_x + $column * $pitch}]
    set y [expr {$vdd_y + $row * $pitch}]
    puts $bumps [format "VDD %.3f %.3f %.1f" $x $y $::env(BUMP_SIZE)]
    puts $bumps [format "VSS %.3f %.3f %.1f" [expr {$x + $offset}] [expr {$y + $offset}] $::env(BUMP_SIZE)]
  }
}
close $bumps

# standard cell grid, with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(M7_PITCH) -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, reached by M5 straps of their own over each macro,
# since the narrow macros can fall between the core straps. The core straps
# stop half a micron from a macro: with the 2 um halo of the rows they stopped
# short of the last row's outer rail, which then fed a whole macro edge from
# its ends (52.7 mV at sign-off, signoff_1).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) -halo $::env(PDN_MACRO_HALO)
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# supply checks
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(PDN_DIR)/$net.unconnected.rpt} message]} {
    puts "pdn: $net grid check failed: $message"
    set failed 1
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr floating
    }
  }
}
if {$failed || $floating} {
  error "pdn: supply check failed ($floating unconnected supply pins)"
}

write_db $::env(PDN_DIR)/$::env(DESIGN_TOP).odb
