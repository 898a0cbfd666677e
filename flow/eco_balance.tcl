source flow/setup.tcl
source flow/reports.tcl
source flow/eco.tcl
read_db $flow_dir/6_route.odb
set block [ord::get_db_block]

# group skew at the slow corner on the drawn wires
# The tree was balanced on placement estimates, and with the drawn wires the registers of G0, G2 and G3
# spread over 0.62 to 0.70 ns at the slow corner against 0.6 (backend_06). Registers that arrive well ahead
# of their group's latest get a delay cell on their clock pins, one for the early pins of each tree net.
# Shift constraints put the pixel and spi registers in the groups whose edges they take while shifting.
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use_cells
read_corner_spefs $flow_dir/6_route

proc shift_group {iterm} {
  set group [clock_group $iterm]
  if {[dict exists {pix g3 pixr1 g1 pixr2 g2 pixin g0 spi g0 spir g3} $group]} {
    set group [dict get {pix g3 pixr1 g1 pixr2 g2 pixin g0 spi g0 spir g3} $group]
  }
  return $group
}

# late arrival of each register clock pin at the slow corner, by group
proc group_arrivals {} {
  report_worst_slack -max > /dev/null
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_slgcp* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    set group [shift_group $iterm]
    if {$group ni {g0 g1 g2 g3}} {
      continue
    }
    dict lappend arrivals $group [list $iterm [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
  }
  return $arrivals
}

proc report_spread {stage} {
  set handle [open $::report_dir/${stage}_spread.txt w]
  puts $handle [format "%-6s %7s %10s %10s %10s" group flops late_min late_max spread]
  dict for {group pins} [group_arrivals] {
    set late [lsort -real [lmap pin $pins {lindex $pin 1}]]
    puts $handle [format "%-6s %7d %10.3f %10.3f %10.3f" $group [llength $late] [lindex $late 0] [lindex $late end] \
      [expr {[lindex $late end] - [lindex $late 0]}]]
  }
  close $handle
  puts [exec cat $::report_dir/${stage}_spread.txt]
}

report_spread 7_0_balance_before
eco_begin

# Delays are the slow corner's. A cell takes at most four fifths of what the earliest pin of its net lacks,
# so that no pin passes the group's latest.
set delay_steps {
  sg13g2_dlygate4sd3_1 0.64
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.23
  sg13g2_buf_2 0.12
}
set tolerance 0.35
set balance_index 0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
for {set round 0} {$round < 3} {incr round} {
  set early [dict create]
  dict for {group pins} [group_arrivals] {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
    foreach pin $pins {
      lassign $pin iterm arrival
      set need [expr {$latest - $arrival}]
      if {$need > $tolerance} {
        dict lappend early [[$iterm getNet] getName] [list $iterm $need]
      }
    }
  }
  set before $balance_index
  dict for {net_name pins} $early {
    set need [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set cell ""
    foreach {master delay} $delay_steps {
      if {$delay <= 0.8 * $need} {
        set cell $master
        break
      }
    }
    if {$cell == ""} {
      continue
    }
    set load_pins {}
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set iterm [lindex $pin 0]
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
      lappend load_pins [get_pins [[$iterm getInst] getName]/CLK]
    }
    insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
      -buffer_name clock_balance_eco_$balance_index -net_name clock_balance_eco_net_$balance_index
    incr balance_index
  }
  puts "balance round $round: [expr {$balance_index - $before}] delay cells"
  if {$balance_index == $before} {
    break
  }
  if {$balance_index > 600} {
    error "group balance needs more than 600 delay cells"
  }
}
eco_end 7_0_balance

write_db $flow_dir/7_0_balance.odb
eco_extract 7_0_balance
report_spread 7_0_balance
