# Bad database for check_floorplan: chain 5 cut at the SI of its 201st flop
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# follow the chain from scan_in[5], through the input buffer, flop by flop
set net [[$block findBTerm {scan_in[5]}] getNet]
set flop ""
for {set position 1} {$position <= 201} {incr position} {
  # Repair can split a flop's output over several buffers, so every buffer
  # branch is searched for the next scan input.
  set flop ""
  set front [list $net]
  while {$flop eq "" && [llength $front]} {
    set next {}
    foreach branch $front {
      foreach iterm [$branch getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set flop [$iterm getInst]
        } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  if {$flop eq ""} {
    error "scan_chain_cut: chain 5 ends before flop $position"
  }
  set net [[$flop findITerm QN] getNet]
}

set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block scan_cut]
puts "scan_chain_cut: SI of [$flop getName] left undriven"
write_db $::env(BAD_ODB)
