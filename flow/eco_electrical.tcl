source flow/settings.tcl
source flow/reports.tcl
source flow/eco.tcl
source flow/modes.tcl
file mkdir $report_dir
set_thread_count $thread_count

# electrical round on the drawn wires of the last ECO round, every mode at both corners in one session
# The last round judges slew on the parasitics from before its own edits, so a net that it draws again
# can leave it over Liberty's limit: on the netlist of 7da5ef0 the extraction of 7_4 left one
# sg13g2_a221oi_1 driving 290 um to its load at 2.534 ns at slow, against 2.507 ns, and sign-off's
# electrical check failed on it. Each pin over a limit here gets a strong driver beside its net's driver.
read_scene_libraries
read_db $flow_dir/7_4_eco_modes.odb
set output_bus {set_false_path -setup -to [get_ports {out_data* out_valid}]}
define_mode_scenes $flow_dir/7_4_eco_modes [dict create func $output_bus bist $output_bus]
set_scene_estimate_rc
set_dont_use $dont_use_cells
report_scene_timing 7_5_electrical_before

tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
set handle [open $report_dir/7_5_electrical_violators.txt w]
puts $handle $violators
close $handle

# Clock pins over 0.2 ns at slow, about 150 ps at typical, get a buffer for each group of them within 100 um.
# One buffer at the centre of a net's slow pins does not serve registers far apart: in the layout of
# 5f55209 the five of u_out_formatter lie 1,180 um apart on one net, and its buffer left 199 ps at typical.
proc clock_slew_groups {bound_ns buffer reach_um} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $bound_ns} {
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set net [get_full_name [get_nets -of_objects $pin]]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_net group_x group_y group_pins
      if {$group_net eq $net && abs($group_x - $x) + abs($group_y - $y) <= $reach_um} {
        set size [llength $group_pins]
        lappend group_pins $pin
        set group_x [expr {($group_x * $size + $x) / ($size + 1)}]
        set group_y [expr {($group_y * $size + $y) / ($size + 1)}]
        lset groups $index [list $group_net $group_x $group_y $group_pins]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $net $x $y [list $pin]]
    }
  }
  if {[llength $groups] > 64} {
    error "clock slew: [llength $groups] groups of clock pins over $bound_ns ns, more than a local fix can serve"
  }
  set count 0
  foreach group $groups {
    lassign $group net x y pins
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name clock_slew_$count -net_name clock_slew_net_$count
    puts "clock slew: buffer clock_slew_$count on $net for [llength $pins] clock pins at [format {%.0f %.0f} $x $y] um"
    incr count
  }
  return $count
}

eco_begin
set clock_buffers [clock_slew_groups 0.2 sg13g2_buf_8 100.0]
set count [eco_drive_long_nets sg13g2_buf_8 long_net_final]
report_scene_timing 7_5_electrical_repaired
eco_end 7_5_electrical

set handle [open $report_dir/7_5_electrical.txt w]
puts $handle [format "%-36s %8s" item value]
puts $handle [format "%-36s %8d" "clock slew buffers added" $clock_buffers]
puts $handle [format "%-36s %8d" "strong drivers added" $count]
close $handle
puts [exec cat $report_dir/7_5_electrical.txt]

write_db $flow_dir/7_5_electrical.odb
