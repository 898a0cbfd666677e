source flow/setup.tcl
source flow/reports.tcl
read_db $flow_dir/5_1_tree.odb
set block [ord::get_db_block]

# the functional constraints again, now that port budgets can follow the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
check_constrained
set_estimate_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_corner_timing 5_2_before_repair

# test-mode reset delay line
# In capture the reset bypass hands rst_n straight to every register, and the tester releases it as early
# as 0 ns after the tester clock edge at the pins. The capture clock reaches the registers about 5 ns after
# that edge at the slow corner, so the release came too early for removal (-3.07 ns at slow, backend_05).
# Eight delay cells between the pad and all its loads (about 0.55 ns each at slow, 4.4 ns in all by the
# placement estimate) move the release past the clock. Functional reset keeps its 8.7 ns bound from the
# pad to the synchronizers.
set reset_pad_net [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]
if {$reset_pad_net == "NULL"} {
  error "u_pad_rst_n/p2c drives no net"
}
set reset_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$reset_pad_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lappend reset_loads $iterm
  set box [[$iterm getInst] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $reset_loads] == 0} {
  error "rst_n pad drives no loads"
}
set dbu [$block getDbUnitsPerMicron]
set reset_centre [list [expr {$sum_x / [llength $reset_loads] / double($dbu)}] \
  [expr {$sum_y / [llength $reset_loads] / double($dbu)}]]
set reset_delay_count 8
for {set index 0} {$index < $reset_delay_count} {incr index} {
  insert_buffer -net [get_nets [$reset_pad_net getName]] -buffer_cell sg13g2_dlygate4sd3_1 \
    -location $reset_centre -buffer_name reset_delay_$index -net_name reset_delay_net_$index
}
puts "reset delay line: $reset_delay_count cells ahead of [llength $reset_loads] loads of [$reset_pad_net getName]"

# repair at the slow and fast corners together
# Hold is repaired with a margin, because placement estimates read hold better than extraction does.
set kept [kept_cells]
set_dont_touch $kept
repair_design
repair_timing -setup -hold -hold_margin 0.05 -setup_margin 0.0
unset_dont_touch $kept

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_timing 5_2_repair
report_placement 5_2_repair
write_db $flow_dir/5_2_repair.odb
