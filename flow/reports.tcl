# group of a clock pin, found by walking back through tree buffers and clock gates to a root net
proc clock_group {iterm} {
  set roots {
    u_core.clk_g0 g0 u_core.clk_g1 g1 u_core.clk_g2 g2 u_core.clk_g3 g3
    u_core.pix_clk_int pix u_core.pix_clk_relay1 pixr1 u_core.pix_clk_relay2 pixr2
    u_core.pix_clk_in pixin u_core.spi_clk_int spi u_core.spi_clk_receive spir
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $roots $name]} {
      return [dict get $roots $name]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate != "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input == ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# earliest and latest clock arrival at the registers of each group
# arrival_min comes from the fast corner with the early derate, arrival_max from the slow corner with the late one
proc report_group_arrivals {file} {
  report_worst_slack -max > /dev/null
  array set early_min {}
  array set early_max {}
  array set late_min {}
  array set late_max {}
  array set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    if {[string match sg13g2_slgcp* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm == "NULL"} {
      continue
    }
    set group [clock_group $iterm]
    if {$group == ""} {
      set group none
    }
    set pin [get_pins [$inst getName]/CLK]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![info exists count($group)]} {
      set count($group) 0
      set early_min($group) $early
      set early_max($group) $early
      set late_min($group) $late
      set late_max($group) $late
    }
    incr count($group)
    set early_min($group) [expr {min($early_min($group), $early)}]
    set early_max($group) [expr {max($early_max($group), $early)}]
    set late_min($group) [expr {min($late_min($group), $late)}]
    set late_max($group) [expr {max($late_max($group), $late)}]
  }
  set handle [open $file w]
  puts $handle [format "%-6s %7s %11s %11s %10s %11s %11s %10s" group flops \
    early_min early_max early_skew late_min late_max late_skew]
  foreach group [lsort [array names count]] {
    puts $handle [format "%-6s %7d %11.3f %11.3f %10.3f %11.3f %11.3f %10.3f" $group $count($group) \
      $early_min($group) $early_max($group) [expr {$early_max($group) - $early_min($group)}] \
      $late_min($group) $late_max($group) [expr {$late_max($group) - $late_min($group)}]]
  }
  close $handle
  puts [exec cat $file]
}

# worst setup and hold slack and total negative setup slack of each corner
proc report_corner_timing {stage} {
  set handle [open $::report_dir/${stage}_timing.txt w]
  puts $handle [format "%-8s %10s %10s %10s %10s" corner wns_ns tns_ns hold_ns hold_tns_ns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wns [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    puts $handle [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner [expr {$wns * 1e9}] [expr {$tns * 1e9}] \
      [expr {$hold * 1e9}] [expr {$hold_tns * 1e9}]]
  }
  close $handle
  puts [exec cat $::report_dir/${stage}_timing.txt]
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::report_dir/${stage}_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $::report_dir/${stage}_paths.txt
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 >> $::report_dir/${stage}_paths.txt
  report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 >> $::report_dir/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.txt
}

# router markers, wire length and cells of a routed stage
proc report_route_figures {stage drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $handle
  }
  set fillers 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
      incr fillers
    } elseif {[$master isCore]} {
      incr cells
    }
  }
  set handle [open $::report_dir/${stage}_figures.txt w]
  puts $handle [format "%-30s %12s" item value]
  puts $handle [format "%-30s %12d" "router markers" $markers]
  puts $handle [format "%-30s %12d" "standard cells without filler" $cells]
  puts $handle [format "%-30s %12d" "filler cells" $fillers]
  close $handle
  puts [exec cat $::report_dir/${stage}_figures.txt]
}

# cells, area and utilization of the l-shaped core, in any mode
proc report_cell_figures {stage} {
  set block [ord::get_db_block]
  lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
  set l_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  array set kinds {hold 0 clock 0 balance 0 fanout 0 tie 0 antenna 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* $name]} {
      incr kinds(hold)
    } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
      incr kinds(clock)
    } elseif {[string match clock_balance* $name]} {
      incr kinds(balance)
    } elseif {[string match *_p2c_tree_* $name]} {
      incr kinds(fanout)
    } elseif {[string match sg13g2_tie* [$master getName]]} {
      incr kinds(tie)
    } elseif {[string match sg13g2_antennanp [$master getName]]} {
      incr kinds(antenna)
    }
  }
  set handle [open $::report_dir/${stage}_cells.txt w]
  puts $handle [format "%-30s %12s" item value]
  puts $handle [format "%-30s %12d" "standard cells" $cells]
  puts $handle [format "%-30s %12d" "hold delay cells" $kinds(hold)]
  puts $handle [format "%-30s %12d" "clock tree buffers" $kinds(clock)]
  puts $handle [format "%-30s %12d" "clock balance cells" $kinds(balance)]
  puts $handle [format "%-30s %12d" "scan enable tree buffers" $kinds(fanout)]
  puts $handle [format "%-30s %12d" "tie cells" $kinds(tie)]
  puts $handle [format "%-30s %12d" "antenna diodes" $kinds(antenna)]
  puts $handle [format "%-30s %12.1f" "standard cell area um2" $cell_area]
  puts $handle [format "%-30s %12.3f" "utilization" [expr {($cell_area + $macro_area) / $l_area}]]
  close $handle
  puts [exec cat $::report_dir/${stage}_cells.txt]
}
