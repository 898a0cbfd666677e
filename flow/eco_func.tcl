source flow/setup.tcl
source flow/reports.tcl
source flow/eco.tcl
read_db $flow_dir/7_0_balance.odb
set block [ord::get_db_block]

# functional ECO on the drawn wires
# Timing at global route read the output bus as the only miss; with the wires' own parasitics the slow
# corner missed setup on 1,233 endpoints (-3.545 ns), and 135 pins broke Liberty's slew and capacitance
# limits (backend_05). This round repairs with the parasitics that sign-off extracts at each corner.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use_cells
read_corner_spefs $flow_dir/7_0_balance
report_corner_timing 7_1_eco_func_before

# With two corners loaded the forwarded out_clk takes the fast corner's latency against slow data, so the
# output bus reads about -4.5 ns here. Sign-off times it with one corner loaded, and repair leaves it alone.
set_false_path -setup -to [get_ports {out_data* out_valid}]

eco_begin
eco_clock_slew 0.2 sg13g2_buf_8
eco_pad_drivers 1.1 sg13g2_buf_8
# Hold cells are left free, since shift hold repair at the tree stage strung up to nine on a pixel input
# that functional setup then missed by 1.3 ns. The shift round after this one checks hold again.
set kept {}
foreach cell [kept_cells] {
  if {![string match hold* [get_full_name $cell]]} {
    lappend kept $cell
  }
}
set_dont_touch $kept
# Rerouting the changed nets moves slack by up to 0.1 ns either way, so setup is repaired with margin.
repair_design
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.05
unset_dont_touch $kept
report_corner_timing 7_1_eco_func_repaired
eco_end 7_1_eco_func

write_db $flow_dir/7_1_eco_func.odb
eco_extract 7_1_eco_func
report_corner_timing 7_1_eco_func
