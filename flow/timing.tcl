source flow/settings.tcl
source flow/reports.tcl

# one corner and one mode in a session, as sign-off times them
# With two corners loaded, a generated clock's latency mixes them, and the forwarded out_clk read the
# output bus 4.7 ns short.
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set stage $::env(TIMING_STAGE)
set_thread_count $thread_count
read_liberty $stdcell_lib($corner)
read_liberty $io_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF_PREFIX)_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set name ${stage}_${mode}_$corner
set handle [open $report_dir/$name.txt w]
puts $handle [format "%-8s %-8s %10s %10s %10s %10s %8s %8s" mode corner wns_ns tns_ns hold_ns hold_tns_ns \
  setup_fail hold_fail]
set setup_fail [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set hold_fail [llength [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
puts $handle [format "%-8s %-8s %10.3f %10.3f %10.3f %10.3f %8d %8d" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] $setup_fail $hold_fail]
close $handle
puts [exec cat $report_dir/$name.txt]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${name}_paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/${name}_paths.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $report_dir/${name}_paths.txt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $report_dir/${name}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.txt
