source flow/setup.tcl
source flow/reports.tcl
read_db $flow_dir/5_2_repair.odb
set block [ord::get_db_block]

# Shifting staggers the groups, so the one-step crossings from earlier to later groups and the
# scan-in branches need hold delay that func never asks for. This pass gets a session of its own,
# because constraints of two modes do not mix in one session.
set ::clock_tree_built 1
# Both corners are loaded here, so shift is read with the tester clock alone (see its header).
read_constraints constraints/shift_one_clock.sdc
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_corner_timing 5_3_shift_before_repair
report_group_arrivals $report_dir/5_3_shift_groups.txt

# The scan-in delay lines are left free here, because the repair must add to them and the pad nets that
# feed them cannot be buffered around kept loads (RSZ-3009).
set kept [get_cells {u_core.u_clock_ctrl.u_stagger.*.u_delay *.u_mux *.u_gate clock_balance_*}]
set_dont_touch $kept
repair_timing -hold -hold_margin 0.05
unset_dont_touch $kept

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_timing 5_3_shift
report_cell_figures 5_cts
write_db $flow_dir/5_cts.odb
