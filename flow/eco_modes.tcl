source flow/settings.tcl
source flow/reports.tcl
source flow/eco.tcl
source flow/modes.tcl
file mkdir $report_dir
set_thread_count $thread_count

# last ECO round, every mode at both corners in one session
read_scene_libraries
read_db $flow_dir/7_2_eco_shift.odb
set block [ord::get_db_block]

# With two corners of one mode loaded, the forwarded out_clk takes the fast corner's latency against slow
# data, so the output bus reads about -3.5 ns here, against +1.0 ns with one corner loaded as sign-off
# times it. Repair leaves it alone in this session.
set output_bus {set_false_path -setup -to [get_ports {out_data* out_valid}]}
define_mode_scenes $flow_dir/7_2_eco_shift [dict create func $output_bus bist $output_bus]
set_scene_estimate_rc
set_dont_use $dont_use_cells
report_scene_timing 7_3_eco_modes_before

eco_begin

# the pixel input registers' clock in functional mode
# Their tree ends at 18 registers and reaches them 0.5 ns before the pixel domain's mean at slow (0.88 against
# 1.38 ns), which breaks the port skew bar of 0.5 ns and takes the same time from their input setup.
# A delay cell on the functional input of their clock mux moves them toward the domain's mean in functional
# mode alone; in test modes the mux takes G0, which it leaves as it is.
set mux [$block findInst u_core.u_clock_ctrl.u_mux_pix_in.u_mux]
lassign [$mux getLocation] mux_x mux_y
set dbu [expr {double([$block getDbUnitsPerMicron])}]
insert_buffer -load_pins [get_pins u_core.u_clock_ctrl.u_mux_pix_in.u_mux/A0] -buffer_cell sg13g2_dlygate4sd2_1 \
  -location [list [expr {$mux_x / $dbu}] [expr {$mux_y / $dbu}]] -buffer_name clock_balance_pixin \
  -net_name clock_balance_pixin_net

set kept [get_cells {u_core.u_clock_ctrl.u_stagger.*.u_delay *.u_mux *.u_gate clock_balance_* clkbuf_* clock_slew_*}]
set_dont_touch $kept
# Pins over Liberty's slew or capacitance get a strong driver, without repair_design, since this session's
# timer counts a fanout of 15 on place12214/X where sign-off counts 8, and repair_design split that net with
# two sg13g2_buf_1 whose drawn wires then took func slow setup to -1.374 ns on 322 endpoints (backend_08,
# first try of this round).
eco_drive_long_nets sg13g2_buf_8 long_net_modes
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.05
unset_dont_touch $kept
report_scene_timing 7_3_eco_modes_repaired
eco_end 7_3_eco_modes

write_db $flow_dir/7_3_eco_modes.odb
