source flow/setup.tcl
source flow/reports.tcl
read_db $flow_dir/5_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use_cells

# The gap between equiv0 and frag0 under the reserved corner has no cells and no pins, but global routing
# still ran nets down through it past the corner of the notch, where detailed routing kept 60 or more
# shorts on Metal2 to Metal5 (flow_05). It is closed to routing like the reserved corner.
set equiv0_box [[$block findInst u_core.u_equiv0.u_macro] getBBox]
set frag0_box [[$block findInst u_core.u_frag0.u_macro] getBBox]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [$equiv0_box xMax] [$equiv0_box yMin] [$frag0_box xMin] [$frag0_box yMax]
}

# slew and capacitance with margin before global routing
# With the estimates scaled to the slow corner's capacitance, repair_design on the global routes rerouted
# the channel for each repeater and had not ended after half an hour, even with the nets buffered here first
# (backend_07). Nets are buffered here on placement estimates with a fifth to spare, and what the drawn
# wires still break is left to the ECO rounds, which read the extracted parasitics.
estimate_parasitics -placement
set kept [kept_cells]
set_dont_touch $kept
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch $kept
detailed_placement
check_placement -verbose

# global routing
# Crowding Metal2 and Metal3 slows detailed routing most, so their capacity is cut hardest. Cuts of 0.65 and
# 0.5 left overflow where the north-west arm reaches the channel past row N, and so did 0.5 and 0.35 once
# repair had added cells there.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# A tree net from the channel to a buffer north-west of it kept an overflow of 1 through 50 iterations, in
# one gcell at the edge of limit that the macro leaves without capacity, and detailed routing cleared it
# (backend_06). With the tree balanced at the slow corner, four gcells at the foot of the channel between
# limit and equiv0 kept an overflow of 1 each on Metal2 and Metal4 (backend_07). Lower capacity adjustments
# over the channel alone made global routing overflow 4,123 times, so up to four such gcells are let
# through to detailed routing, whose markers decide, and any more stop the stage.
# The router writes the congestion report only when some gcell overflows, so a report left by an earlier
# run is removed first, and no report means no overflowed gcell.
file delete -force $report_dir/6_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_congestion.rpt -verbose \
  -allow_congestion
set overflowed 0
if {[file exists $report_dir/6_congestion.rpt]} {
  set handle [open $report_dir/6_congestion.rpt]
  set overflowed [regexp -all {violation type:} [read $handle]]
  close $handle
}
puts "global route: $overflowed overflowed gcells"
if {$overflowed > 4} {
  error "global route left $overflowed overflowed gcells"
}
estimate_parasitics -global_routing
report_corner_timing 6_1_grt

# repair with the parasitics of the routes
# Nets that cross row N detour through the gap beside u_limit and come out longer than placement
# estimated, so their paths are repaired again. Kept cells stay through setup repair, the shift hold
# delay cells among them. Setup is repaired to a margin of 0.2 ns, since the estimate and the extracted
# wires differ path by path even where their worst slacks agree.
# Hold repair stopped with RSZ-3009 where the only load of a driver that needed delay was a hold delay cell
# held untouchable (64388b1: the scan path from u_limit_port.window[3].upper[2] through hold25785), so the
# hold delay cells are free while hold is repaired, as in the ECO rounds.
set kept [kept_cells]
set_dont_touch $kept
global_route -start_incremental
repair_timing -setup -setup_margin 0.2 -max_passes 20
set hold_cells {}
foreach cell $kept {
  if {[string match hold* [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
unset_dont_touch $hold_cells
repair_timing -hold -hold_margin 0.02
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_incremental.rpt
unset_dont_touch $kept
estimate_parasitics -global_routing
report_corner_timing 6_2_grt_repair

# antennas
# A margin of 10 left 18 nets over the ratio once the wires were drawn (flow_05), so diodes go in with
# room to spare.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/6_1_antennas.rpt

# filler, without decap cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
check_placement -verbose
global_connect

# detailed routing
# Routing stops at the thirtieth iteration, since later ones take two to five minutes each and earlier
# runs that kept markers had levelled off by the fifth. A marker report every five iterations shows where
# they stay.
set drc_report $report_dir/6_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -droute_end_iter 30 \
  -verbose 1

# antennas on the drawn wires
# Each round takes the fillers out, adds diodes, places them, fills again and routes what changed.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $report_dir/6_antennas.rpt

write_db $flow_dir/6_route.odb

estimate_parasitics -global_routing
report_corner_timing 6_route
report_route_figures 6_route $drc_report
