# Power at idle, typical corner: clk and csr_clk running, reset released, no traffic, so every input, register output, SRAM ce and clock gate enable is static and low
foreach name {IDLE_ODB IDLE_SPEF} {
  if {![file readable $::env($name)]} {
    puts "IDLE-POWER FAIL: no file $::env($name) ($name)"
    exit 1
  }
}
source $::env(FLOW_DIR)/common.tcl
read_db $::env(IDLE_ODB)
read_spef $::env(IDLE_SPEF)
read_sdc $::env(SDC_FUNC)

# static inputs and registers
# The level a register holds at idle is not known, so register outputs and
# data inputs take duty 0.5, which only weighs the state-dependent leakage.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n csr_rst_n test_mode scan_en}} {
    lappend inputs $port
  }
}
set_power_activity -input_ports $inputs -activity 0 -duty 0.5
set_power_activity -input_ports [get_ports {rst_n csr_rst_n}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {test_mode scan_en}] -activity 0 -duty 0
set registers [all_registers -cells]
set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] -activity 0 -duty 0.5
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set_power_activity -pins [get_pins -of_objects $srams -filter "direction == output"] -activity 0 -duty 0.5

# SRAM enables and clock gates
# Both are set on the pins, since the logic in front of them evaluated from
# registers at duty 0.5 would not give the idle level.
set_power_activity -pins [get_pins -of_objects $srams -filter "name == ce_in"] -activity 0 -duty 0
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_power_activity -pins [get_pins -of_objects $gates -filter "name == ENA"] -activity 0 -duty 0
}

# gated clocks
# OpenSTA gives a clock gate's output the clock's density times the enable's
# duty and carries it on through the tree. Each gate is checked, and any
# whose output does not follow is set by hand.
proc gate_outputs_off {gates} {
  set off {}
  foreach gate $gates {
    set name [get_full_name $gate]
    set clock [lindex [get_property [get_pins $name/CLK] activity] 0]
    set enable [lindex [get_property [get_pins $name/ENA] activity] 1]
    set output [lindex [get_property [get_pins $name/GCLK] activity] 0]
    if {abs($output - $clock * $enable) > 1e-6 * max($clock, 1.0)} {
      lappend off [list $name [expr {$clock * $enable}] $enable]
    }
  }
  return $off
}
with_output_to_variable power { report_power -digits 4 }
set off [gate_outputs_off $gates]
foreach entry $off {
  lassign $entry name density enable
  set_power_activity -pins [get_pins $name/GCLK] -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty [expr {0.5 * $enable}]
}
if {[llength $off]} {
  with_output_to_variable power { report_power -digits 4 }
  if {[llength [gate_outputs_off $gates]]} {
    puts "IDLE-POWER FAIL: [llength [gate_outputs_off $gates]] clock gate outputs do not follow their enables"
    exit 1
  }
}

set report [open $::env(IDLE_DIR)/idle_power.rpt w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "Idle power of $::env(IDLE_ODB), typical corner, with $::env(IDLE_SPEF)"
say "clock gates: [llength $gates], every enable held low, [llength $off] outputs set by hand where OpenSTA did not follow the enable"
say ""

# SRAM clock pins
say [format "%-50s %14s %12s" SRAM "clk toggles/ns" "internal mW"]
foreach sram [lsort -dictionary [lmap cell $srams {get_full_name $cell}]] {
  set density [lindex [get_property [get_pins $sram/clk] activity] 0]
  set internal [lindex [sta::instance_power [get_cells $sram] [sta::cmd_scene]] 0]
  say [format "%-50s %14.3f %12.3f" $sram [expr {$density * 1e-9}] [expr {$internal * 1e3}]]
}
say ""

# totals
say [string trimright $power]
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> macro] || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total]} {
  puts "IDLE-POWER FAIL: report_power gave no total"
  exit 1
}
say ""
say [format "IDLE-POWER: %.3f mW at idle, of which the SRAMs %.3f mW from their Liberty (no per-macro estimate added)" [expr {$total * 1e3}] [expr {$macro * 1e3}]]
close $report
