set block [ord::get_db_block]

# next flop of a chain, past any buffer or delay cell on the scan path
proc next_flop {net} {
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD"} {
        return [$iterm getInst]
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      error "scan path ends at net [$net getName]"
    }
    set net $next
  }
}

proc chain_flop {chain position} {
  set flop [next_flop [[[$::block findInst u_pad_pix_data_$chain] findITerm p2c] getNet]]
  for {set count 1} {$count < $position} {incr count} {
    set flop [next_flop [[$flop findITerm Q] getNet]]
  }
  return $flop
}

# flop 100 of chain 2 and flop 400 of chain 5 take each other's scan input
set early [[chain_flop 2 100] findITerm SCD]
set late [[chain_flop 5 400] findITerm SCD]
set early_net [$early getNet]
set late_net [$late getNet]
$early disconnect
$late disconnect
$early connect $late_net
$late connect $early_net
puts "shift faults: [[$early getInst] getName] and [[$late getInst] getName] exchange scan inputs"

source scripts/shift_sim/netlist.tcl
