source flow/setup.tcl
source flow/reports.tcl
source flow/eco.tcl
read_db $flow_dir/7_1_eco_func.odb
set block [ord::get_db_block]

# shift-mode ECO on the drawn wires
# Shift hold was repaired with placement estimates only. With the wires' own parasitics it missed by
# 0.416 ns at slow on the pixel inputs into their input registers (backend_05), so the shift constraints get
# a round of their own here, in a session of their own, as constraints of two modes do not mix. Paths from
# G3 to G0 keep about a functional period in shift, and a few missed setup by 0.16 ns at the tree stage.
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use_cells
read_corner_spefs $flow_dir/7_1_eco_func
report_corner_timing 7_2_eco_shift_before

eco_begin
set kept [get_cells {u_core.u_clock_ctrl.u_stagger.*.u_delay *.u_mux *.u_gate clock_balance_*}]
set_dont_touch $kept
repair_timing -setup -setup_margin 0.1 -max_passes 20
repair_timing -hold -hold_margin 0.1
unset_dont_touch $kept
eco_end 7_2_eco_shift

write_db $flow_dir/7_2_eco_shift.odb
eco_extract 7_2_eco_shift
report_corner_timing 7_2_eco_shift
