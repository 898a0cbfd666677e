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

eco_begin

# clock pins over 0.2 ns at slow, about 150 ps at typical
set clock_buffers [eco_clock_slew 0.2 sg13g2_buf_8 100.0 clock_slew_final]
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
