source flow/settings.tcl
source flow/reports.tcl
source flow/eco.tcl
source flow/modes.tcl
source flow/hold_relocate.tcl
file mkdir $report_dir
set_thread_count $thread_count

# last ECO round, every mode at both corners in one session
read_scene_libraries
read_db $flow_dir/7_3_trim.odb
set block [ord::get_db_block]

# With two corners of one mode loaded, the forwarded out_clk takes the fast corner's latency against slow
# data, so the output bus reads about -3.5 ns here, against +1.0 ns with one corner loaded as sign-off
# times it. Repair leaves it alone in this session.
set output_bus {set_false_path -setup -to [get_ports {out_data* out_valid}]}
define_mode_scenes $flow_dir/7_3_trim [dict create func $output_bus bist $output_bus]
set_scene_estimate_rc
set_dont_use $dont_use_cells
report_scene_timing 7_4_eco_modes_before

eco_begin

# the pixel input registers' clock in functional mode
# Their tree ends at 18 registers and reaches them 0.5 ns before the pixel domain's mean at slow (0.88 against
# 1.38 ns), which breaks the port skew bar of 0.5 ns and takes the same time from their input setup.
# A delay cell on the functional input of their clock mux moves them toward the domain's mean in functional
# mode alone; in test modes the mux takes G0, which it leaves as it is.
# In 1.1 the pixel pads' shift hold at slow asks for about 4.3 ns of delay from the pad to these registers,
# since G0 reaches them 4.64 ns after the tester edge, while func setup allows at most 5.38 ns there: the
# sg13g2_dlygate4sd2_1 of 1.0 left the two checks 0.27 ns apart (backend_11: func setup -0.065 ns and shift
# hold -0.202 ns at slow on the same pads), with the registers at the domain's mean (1.46 against 1.45 ns
# at slow). sg13g2_dlygate4sd3_1 took them 0.3 ns later at slow and 0.13 ns at fast, within the 0.5 ns of
# the mean that port skew allows, and gave func setup that much room for the hold delay.
# Since the shift balance round leaves these registers early in G0, their pads need about 0.25 ns less
# hold delay in shift. With sg13g2_dlygate4sd3_1 and no balance cell they would sit about 0.44 ns after the
# domain's mean at slow (release_1.3 attempt 1 read 0.696 ns with a 0.25 ns balance cell on their
# leaves), too close to the bar, and their func setup had 0.6 ns to spare, so sg13g2_dlygate4sd2_1
# (0.33 ns at slow) is used.
set mux [$block findInst u_core.u_clock_ctrl.u_mux_pix_in.u_mux]
lassign [$mux getLocation] mux_x mux_y
set dbu [expr {double([$block getDbUnitsPerMicron])}]
insert_buffer -load_pins [get_pins u_core.u_clock_ctrl.u_mux_pix_in.u_mux/A0] -buffer_cell sg13g2_dlygate4sd2_1 \
  -location [list [expr {$mux_x / $dbu}] [expr {$mux_y / $dbu}]] -buffer_name clock_balance_pixin \
  -net_name clock_balance_pixin_net

# hold delay that sits ahead of a fan-out on a path short of the setup margin goes to the endpoint that
# needs it (flow/hold_relocate.tcl), before repair, which cannot move it
eco_relocate_hold 0.2 0.05 7_4_eco_modes

set kept [get_cells {u_core.u_clock_ctrl.u_stagger.*.u_delay *.u_mux *.u_gate clock_balance_* clkbuf_* clock_slew_*}]
set_dont_touch $kept
# Pins over Liberty's slew or capacitance get a strong driver, without repair_design, since this session's
# timer counts a fanout of 15 on place12214/X where sign-off counts 8, and repair_design split that net with
# two sg13g2_buf_1 whose drawn wires then took func slow setup to -1.374 ns on 322 endpoints (backend_08,
# first try of this round).
eco_drive_long_nets sg13g2_buf_8 long_net_modes
# The margin covers the wires that this round draws again: on backend_11 the merge engine's known_root_b
# endpoints read +0.009 ns here after repair with a margin of 0.1 ns and -0.041 ns once extracted.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.05
unset_dont_touch $kept
report_scene_timing 7_4_eco_modes_repaired
eco_end 7_4_eco_modes

write_db $flow_dir/7_4_eco_modes.odb
