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
# Both corners are loaded here, so shift is read with the tester clock alone (see its header).
read_constraints constraints/shift_one_clock.sdc
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use_cells
read_corner_spefs $flow_dir/7_1_eco_func
report_corner_timing 7_2_eco_shift_before

eco_begin

# balance cells of the first round that came out later than their group
# A delay cell estimated at 0.33 ns made its two registers G2's latest by 0.29 ns once its wires were
# drawn (backend_07), so a balance cell whose registers arrive more than 0.1 ns after the rest of their
# group takes the smallest step instead.
report_worst_slack -max > /dev/null
set latest [dict create]
set balanced [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group $clock_pin]
  if {[dict exists {pix g3 pixr1 g1 pixr2 g2 pixin g0 spi g0 spir g3} $group]} {
    set group [dict get {pix g3 pixr1 g1 pixr2 g2 pixin g0 spi g0 spir g3} $group]
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  if {[string match clock_balance_eco_* [$driver getName]]} {
    dict lappend balanced [$driver getName] [list $group $arrival]
  } elseif {![dict exists $latest $group] || $arrival > [dict get $latest $group]} {
    dict set latest $group $arrival
  }
}
dict for {name loads} $balanced {
  foreach load $loads {
    lassign $load group arrival
    if {[dict exists $latest $group] && $arrival > [dict get $latest $group] + 0.1} {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
      puts "balance cell $name is now sg13g2_buf_2: [format %.3f $arrival] ns against [format %.3f [dict get $latest $group]] in $group"
      break
    }
  }
}
set kept [get_cells {u_core.u_clock_ctrl.u_stagger.*.u_delay *.u_mux *.u_gate clock_balance_*}]
set_dont_touch $kept
repair_timing -setup -setup_margin 0.1 -max_passes 20
repair_timing -hold -hold_margin 0.1
unset_dont_touch $kept
eco_end 7_2_eco_shift

write_db $flow_dir/7_2_eco_shift.odb
eco_extract 7_2_eco_shift
report_corner_timing 7_2_eco_shift
