source flow/setup.tcl
source flow/reports.tcl
read_db $flow_dir/5_1_tree.odb
set block [ord::get_db_block]

# the functional constraints again, now that port budgets can follow the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
check_constrained
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_corner_timing 5_2_before_repair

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
