source flow/setup.tcl
source flow/reports.tcl
read_db $flow_dir/4_detail.odb
set block [ord::get_db_block]

# one tie cell beside each constant input, in place of the single ties that synthesis leaves
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

# scan enable and test mode trees
# Every mode holds both inputs constant by case analysis, so repair_design never buffers their nets.
# Loads are cut in halves across the longer side until eight or fewer remain, and each part gets a buffer
# at its centre. The buffers of one level are the loads of the next.
proc split_loads {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load iterm x y
    lappend xs $x
    lappend ys $y
  }
  set column [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $column $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

proc buffer_fanout {net_name leaf_buffer trunk_buffer} {
  set net [$::block findNet $net_name]
  set dbu [expr {double([$::block getDbUnitsPerMicron])}]
  set buffer $leaf_buffer
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
    if {[llength $loads] <= 8} {
      break
    }
    set index 0
    foreach part [split_loads $loads] {
      set pins {}
      set x 0.0
      set y 0.0
      foreach load $part {
        lassign $load iterm load_x load_y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set x [expr {$x + $load_x / [llength $part]}]
        set y [expr {$y + $load_y / [llength $part]}]
      }
      set name ${net_name}_tree_${level}_$index
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      incr index
    }
    puts "$net_name: level $level, $index buffers"
    set buffer $trunk_buffer
    incr level
  }
}

buffer_fanout scan_en_p2c sg13g2_buf_4 sg13g2_buf_8
buffer_fanout test_mode_p2c sg13g2_buf_4 sg13g2_buf_8

# clock root
# Placement left the clock control about 600 um from the core clock pad, and the tree builder's clock net
# repair then stopped on that wire, since its loads are kept (RSZ-3006). One buffer beside the loads drives
# the delay line and all four group multiplexers alike.
set root_pins {}
set root_dbu [$block getDbUnitsPerMicron]
set root_x 0.0
set root_y 0.0
set root_loads [lmap iterm [[$block findNet core_clk_p2c] getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
foreach iterm $root_loads {
  lassign [$iterm getAvgXY] found x y
  set root_x [expr {$root_x + double($x) / $root_dbu / [llength $root_loads]}]
  set root_y [expr {$root_y + double($y) / $root_dbu / [llength $root_loads]}]
  lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $root_pins -location [list $root_x $root_y] \
  -buffer_name clock_root_buffer -net_name clock_root_net
detailed_placement

# The trees are built and balanced in capture, where one clock reaches every register through the
# aligned group roots, the pixel root hangs below clk_g3, its relay roots below clk_g1 and clk_g2, the spi
# receive root below clk_g3, the pixel input and spi send roots below clk_g0. Func sees the same four groups.
read_constraints constraints/capture.sdc
set_estimate_rc
set_dont_use $dont_use_cells

# stagger line and group multiplexers stay as placed
# Clock gates and the pixel and spi multiplexers are left free, because their clock inputs become tree leaves.
set line_cells [get_cells {u_core.u_clock_ctrl.u_stagger.*.u_delay u_core.u_clock_ctrl.u_mux_g*.u_mux}]
set_dont_touch $line_cells

# the pad net and the delay line ahead of the group multiplexers get no tree
set line_nets {core_clk_p2c}
foreach pin [get_pins u_core.u_clock_ctrl.u_stagger.*/A] {
  lappend line_nets [get_full_name [get_nets -of_objects $pin]]
}
set_cts_config -skip_nets $line_nets

# trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. With the 16x
# buffer in the list the builder took it for every level, so only the root gets it.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets
report_cts -out_file $report_dir/5_1_tree.txt

# The builder gave the spi root buffer 16 loads (backend_06), over the kit's fanout limit, so any tree net
# with more than eight gets a level of its own.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    buffer_fanout [$net getName] sg13g2_buf_8 sg13g2_buf_8
  }
}

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_group_arrivals $report_dir/5_1_tree_groups_unbalanced.txt

# latest register arrival below a clock pin, at the slow corner with the late derate
# Balanced at the fast corner, the groups came out within 0.12 ns there but 0.55 ns apart at the slow one
# (backend_06), since delay cells slow down more than tree buffers. Balanced at the slow corner, the fast
# corner follows with less than half the spread.
proc subtree_latest {iterm} {
  set key [$iterm getId]
  if {[info exists ::latest($key)]} {
    return $::latest($key)
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set output [clock_node_output $iterm]
  if {$output == "NULL"} {
    set latest [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  } else {
    set latest -1.0
    foreach load [clock_loads [$output getNet]] {
      set latest [expr {max($latest, [subtree_latest $load])}]
    }
  }
  set ::latest($key) $latest
  return $latest
}

# output of a tree buffer, clock gate, delay cell or clock multiplexer, NULL for a register or macro
proc clock_node_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return NULL
  }
  foreach pin {X GCLK} {
    set output [$inst findITerm $pin]
    if {$output != "NULL" && [$output getNet] != "NULL"} {
      return $output
    }
  }
  return NULL
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Each branch whose registers all arrive early is delayed at its top, and branches inside it are
# trimmed in later rounds. A step takes at most two thirds of what the branch lacks, because a delay
# cell also slows the edge into the buffer after it, and the target stays that of the first round.
# Delay cells scale with the corners as the tree buffers do.
set delay_steps {
  sg13g2_dlygate4sd3_1 0.64
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.23
  sg13g2_buf_2 0.12
}
set balance_tolerance 0.07
set balance_index 0
proc balance_net {net target} {
  foreach load [clock_loads $net] {
    set output [clock_node_output $load]
    if {$output == "NULL"} {
      continue
    }
    set need [expr {$target - [subtree_latest $load]}]
    if {$need <= $::balance_tolerance} {
      balance_net [$output getNet] $target
      continue
    }
    set cell [lindex $::delay_steps end-1]
    foreach {master delay} $::delay_steps {
      if {$delay <= 0.67 * $need} {
        set cell $master
        break
      }
    }
    set inst [$load getInst]
    set box [$inst getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    set pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clock_balance_$::balance_index -net_name clock_balance_net_$::balance_index
    incr ::balance_index
  }
}

set group_roots {u_core.clk_g0 u_core.clk_g1 u_core.clk_g2 u_core.clk_g3}
set target -1.0
foreach root $group_roots {
  foreach load [clock_loads [$block findNet $root]] {
    set target [expr {max($target, [subtree_latest $load])}]
  }
}
for {set round 0} {$round < 12} {incr round} {
  set before $balance_index
  foreach root $group_roots {
    balance_net [$block findNet $root] $target
  }
  puts "balance round $round: target [format %.3f $target] ns, [expr {$balance_index - $before}] delay cells"
  if {$balance_index == $before} {
    break
  }
  estimate_parasitics -placement
  array unset ::latest
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_group_arrivals $report_dir/5_1_tree_groups.txt
unset_dont_touch $line_cells
write_db $flow_dir/5_1_tree.odb
