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
# Their tree ends at 18 registers and reaches them well before the pixel domain's mean, which takes from
# the pixel bus's input setup and from the port skew bar of 0.5 ns. Delay cells on the functional input of
# their clock mux move them later in functional mode alone; in test modes the mux takes G0.
# On the 2,499 um die (64388b1) they sit 0.60 to 0.63 ns before the mean at slow (1.344 to 1.370 against
# 1.971 ns) and 0.25 ns at fast on the extracted wires of the group balance round, and their pads' hold
# delay, which capture at fast sets, left func setup 0.40 ns short at slow in sign-off with the single
# sg13g2_dlygate4sd2_1 (0.33 ns) of release 1.5. sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd1_1 (0.87 ns)
# put them about 0.24 ns after the mean at slow and 0.13 ns at fast, and give func setup 0.54 ns more.
set mux [$block findInst u_core.u_clock_ctrl.u_mux_pix_in.u_mux]
lassign [$mux getLocation] mux_x mux_y
set dbu [expr {double([$block getDbUnitsPerMicron])}]
insert_buffer -load_pins [get_pins u_core.u_clock_ctrl.u_mux_pix_in.u_mux/A0] -buffer_cell sg13g2_dlygate4sd3_1 \
  -location [list [expr {$mux_x / $dbu}] [expr {$mux_y / $dbu}]] -buffer_name clock_balance_pixin \
  -net_name clock_balance_pixin_net
insert_buffer -load_pins [get_pins u_core.u_clock_ctrl.u_mux_pix_in.u_mux/A0] -buffer_cell sg13g2_dlygate4sd1_1 \
  -location [list [expr {$mux_x / $dbu}] [expr {$mux_y / $dbu}]] -buffer_name clock_balance_pixin_1 \
  -net_name clock_balance_pixin_1_net

# hold delay that sits ahead of a fan-out on a path short of the setup margin goes to the endpoint that
# needs it (flow/hold_relocate.tcl), before repair, which cannot move it
eco_relocate_hold 0.2 0.05 7_4_eco_modes

set kept [get_cells {u_core.u_clock_ctrl.u_stagger.*.u_delay *.u_mux *.u_gate clock_balance_* clkbuf_* clock_slew_*}]
set_dont_touch $kept

# the rst_n trunk, from the pad through its delay line
# Hold repair adds delay at the first net of a path that it may change, and for 0.01 ns of capture removal
# at one SPI register it put an sg13g2_dlygate4sd3_1 (0.95 ns at slow) on the pad's net, ahead of every
# register that rst_n clears, so the functional release missed its 8.6956 ns bound at the SPI slave by
# 0.314 ns at slow. With the trunk's nets kept, hold delay goes on the branch that needs it.
set reset_trunk {}
set reset_net [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]
while {$reset_net != "NULL"} {
  lappend reset_trunk [get_nets [$reset_net getName]]
  set next "NULL"
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal] && [string match reset_delay_* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set reset_net $next
}
if {[llength $reset_trunk] < 2} {
  error "rst_n trunk: no delay line behind the pad"
}
set_dont_touch $reset_trunk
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
unset_dont_touch $reset_trunk
report_scene_timing 7_4_eco_modes_repaired
eco_end 7_4_eco_modes

write_db $flow_dir/7_4_eco_modes.odb
