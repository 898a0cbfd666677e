source flow/settings.tcl
source flow/reports.tcl
source flow/eco.tcl
source flow/modes.tcl
file mkdir $report_dir
set_thread_count $thread_count

# hold cells that the routed design no longer needs, every mode at both corners in one session
# The repairs before routing insert a whole sg13g2_dlygate4sd3_1 (0.32 ns at fast, 0.71 ns at slow) wherever an
# endpoint misses hold by a little, and time it on placement estimates; the shift round then adds hold delay
# that func never sees. On backend_11's final database 1,349 hold cells served endpoints that kept over
# 0.30 ns of hold slack in every mode at both corners, such as the linker's records into the output
# formatter at +0.36 ns in func at fast, each behind one such cell.
# Each hold cell in turn, from the one with most slack through it, is swapped for sg13g2_buf_1 (0.10 ns at
# fast, 0.22 ns at slow, 44% of the area), or else for sg13g2_dlygate4sd1_1, and the swap is kept only if the
# worst hold slack through it, over all scenes, stays at the margin or more and its worst setup slack does
# not fall. Cells are not taken out: remove_buffers stops the incremental global route here (GRT-0703), and
# a trial on backend_11's final database found only ten whose slack covered a whole cell at slow.
# In the trials on backend_11's final database, which also took cells out, the timer's worst-slack figure
# then read -19.3 ns at func slow where no path was under -1 ns, so the repairs that read it run in the next
# stage, in a session of their own, on the parasitics extracted after this one.

# worst slack through a pin over all scenes, in ns; a pin on no constrained path reads as a large number
proc trim_pin_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

proc trim_pin {inst mterm} {
  set pins [get_pins [$inst getName]/$mterm]
  if {[llength $pins] != 1} {
    error "pin $mterm of [$inst getName] not found"
  }
  return $pins
}

proc eco_trim_hold_cells {margin stage} {
  set block [ord::get_db_block]
  # smaller masters to try in turn, by area: buf_1 7.3 um2, dlygate4sd1_1 14.5 um2, dlygate4sd3_1 16.3 um2
  set swaps [dict create sg13g2_dlygate4sd3_1 {sg13g2_buf_1 sg13g2_dlygate4sd1_1} \
    sg13g2_dlygate4sd2_1 {sg13g2_buf_1} sg13g2_dlygate4sd1_1 {sg13g2_buf_1} sg13g2_buf_1 {}]
  set swapped [dict create sg13g2_buf_1 0 sg13g2_dlygate4sd1_1 0]
  set candidates {}
  set area_before 0.0
  set count_before 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    incr count_before
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[$inst isDoNotTouch] || ![dict exists $swaps [$master getName]]} {
      continue
    }
    lappend candidates [list [$inst getName] [trim_pin_slack [trim_pin $inst X] min]]
  }
  if {$count_before == 0} {
    error "no hold cell found"
  }
  # most slack first, so that a chain gives up its cells from the one with most to spare
  set candidates [lsort -real -decreasing -index 1 $candidates]

  foreach entry $candidates {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set pin [trim_pin $inst X]
    set hold_before [trim_pin_slack $pin min]
    if {$hold_before < $margin} {
      continue
    }
    set setup_before [trim_pin_slack $pin max]
    foreach smaller [dict get $swaps $master] {
      replace_cell [get_cells $name] $smaller
      set hold_after [trim_pin_slack $pin min]
      set setup_after [trim_pin_slack $pin max]
      if {$hold_after >= $margin && $setup_after >= $setup_before - 1e-12} {
        dict incr swapped $smaller
        break
      }
      replace_cell [get_cells $name] $master
    }
  }

  set area_after 0.0
  set count_after 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count_after
      set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set handle [open $::report_dir/${stage}_trim.txt w]
  puts $handle [format "%-34s %12s" item value]
  puts $handle [format "%-34s %12.3f" "margin_ns" $margin]
  puts $handle [format "%-34s %12d" "hold cells before" $count_before]
  puts $handle [format "%-34s %12.1f" "hold cell area before um2" $area_before]
  dict for {smaller count} $swapped {
    puts $handle [format "%-34s %12d" "swapped for $smaller" $count]
  }
  puts $handle [format "%-34s %12d" "hold cells after" $count_after]
  puts $handle [format "%-34s %12.1f" "hold cell area after um2" $area_after]
  close $handle
  puts [exec cat $::report_dir/${stage}_trim.txt]
}

read_scene_libraries
read_db $flow_dir/7_2_eco_shift.odb
set block [ord::get_db_block]
# as in flow/eco_modes.tcl: with two corners of one mode loaded, the output bus reads a setup that sign-off
# does not see
set output_bus {set_false_path -setup -to [get_ports {out_data* out_valid}]}
define_mode_scenes $flow_dir/7_2_eco_shift [dict create func $output_bus bist $output_bus]
set_scene_estimate_rc
set_dont_use $dont_use_cells
report_scene_timing 7_3_trim_before

eco_begin
# 0.01 ns over the next stage's hold margin: that stage times the wires drawn again here from their extraction
# and repairs any endpoint under its own margin
eco_trim_hold_cells 0.06 7_3_trim
eco_end 7_3_trim

write_db $flow_dir/7_3_trim.odb
