# Deliberately broken input: the heads of two chains swapped, chains from $::env(SWAP)

set block [ord::get_db_block]

# The scan data pin that a scan input reaches, through buffers and delay cells
proc chain_head {port} {
  set net [[$::block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|dly)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  error "no scan flop behind $port"
}

lassign $::env(SWAP) first second
set first_head [chain_head scan_in\[$first\]]
set second_head [chain_head scan_in\[$second\]]
set first_net [$first_head getNet]
set second_net [$second_head getNet]
$first_head disconnect
$second_head disconnect
$first_head connect $second_net
$second_head connect $first_net
puts "swapped the heads of chains $first and $second:\
  [[$first_head getInst] getName] and [[$second_head getInst] getName]"
