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
# Both corners are loaded here, so shift is read with the tester clock alone (see its header).
read_constraints constraints/shift_one_clock.sdc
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

# Where a delay cell goes for the early clock pins of one tree net, as {load_pins x y need} lists.
# A delay cell is a weak driver: on eight clock pins of a leaf net it gave 0.27 to 0.29 ns of slew at the
# slow corner, and on two pins 190 um apart 0.42 ns, so that the functional round found 344 clock pins
# over its 0.2 ns bound. When every load of the net is early and a tree buffer drives it, the cell goes
# ahead of that buffer, which keeps driving the pins; dummy loads of the tree go along. Otherwise the
# early pins are split into clusters of at most four within 30 um, each with a cell of its own.
proc balance_targets {net_name pins} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set net [$block findNet $net_name]
  set early_insts [dict create]
  foreach pin $pins {
    dict set early_insts [[[lindex $pin 0] getInst] getName] 1
  }
  set driver ""
  set whole 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {![$iterm isInputSignal] || [dict exists $early_insts [$inst getName]]} {
      continue
    }
    # a dummy load of the tree has no net on its output
    set dummy 1
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
        set dummy 0
      }
    }
    if {!$dummy} {
      set whole 0
    }
  }
  set need [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  if {$whole && [llength [$net getBTerms]] == 0 && $driver != "" && \
    [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set location [$driver getLocation]
    return [list [list [get_pins [$driver getName]/A] [expr {[lindex $location 0] / $dbu}] \
      [expr {[lindex $location 1] / $dbu}] $need]]
  }
  set located {}
  foreach pin $pins {
    set box [[[lindex $pin 0] getInst] getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] {*}$pin]
  }
  set clusters {}
  foreach pin [lsort -real -index 0 $located] {
    lassign $pin x y iterm pin_need
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set members [lindex $clusters $index]
      lassign [lindex $members 0] x0 y0
      if {[llength $members] < 4 && abs($x - $x0) + abs($y - $y0) <= 30.0} {
        lset clusters $index [concat $members [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $pin]
    }
  }
  set targets {}
  foreach members $clusters {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / $count}]
    set load_pins [lmap m $members {get_pins [[[lindex $m 2] getInst] getName]/CLK}]
    lappend targets [list $load_pins $x $y [tcl::mathfunc::min {*}[lmap m $members {lindex $m 3}]]]
  }
  return $targets
}

report_spread 7_0_balance_before
eco_begin

# Delays are the slow corner's. A cell takes at most four fifths of what the earliest pin it serves lacks,
# so that no pin passes the group's latest.
# The pixel input registers are left early. Their leaves carry pix_clk in functional mode too, so a cell
# there moved them 0.25 ns further from the pixel domain's mean, and func port skew at slow read 0.696 ns
# against 0.5 (release_1.3 attempt 1, four sg13g2_dlygate4sd1_1). In G0 they stay within the 0.6 ns of
# group skew, and an earlier shift clock only eases their pads' shift hold.
set delay_steps {
  sg13g2_dlygate4sd3_1 0.64
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.23
  sg13g2_buf_2 0.12
}
set tolerance 0.35
set balance_index 0
for {set round 0} {$round < 3} {incr round} {
  set early [dict create]
  dict for {group pins} [group_arrivals] {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
    foreach pin $pins {
      lassign $pin iterm arrival
      set need [expr {$latest - $arrival}]
      if {$need > $tolerance && [clock_group $iterm] ne "pixin"} {
        dict lappend early [[$iterm getNet] getName] [list $iterm $need]
      }
    }
  }
  set before $balance_index
  dict for {net_name pins} $early {
    foreach target [balance_targets $net_name $pins] {
      lassign $target load_pins x y need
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
      insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
        -buffer_name clock_balance_eco_$balance_index -net_name clock_balance_eco_net_$balance_index
      incr balance_index
    }
  }
  puts "balance round $round: [expr {$balance_index - $before}] delay cells"
  if {$balance_index == $before} {
    break
  }
  # The bound stops a balance that runs away. On 64388b1 the drawn wires spread G2 over 1.40 ns at slow
  # (its late end 45 registers of u_limit_port's gated window clocks, spread over 300 um) and G1 over
  # 0.83 ns, and the first round took 668 cells, over the 600 that earlier layouts never approached.
  if {$balance_index > 1500} {
    error "group balance needs more than 1500 delay cells"
  }
}
eco_end 7_0_balance

write_db $flow_dir/7_0_balance.odb
eco_extract 7_0_balance
report_spread 7_0_balance
