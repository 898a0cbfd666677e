source flow/setup.tcl
read_db $flow_dir/2_4_pdn.odb
set block [ord::get_db_block]

read_constraints constraints/func.sdc
check_constrained
set_estimate_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# channel past row N
# Every wire between the north-west arm and the body crosses row N between limit and equiv0, since the
# macros block Metal1 to Metal4. Filled with logic, the channel overflowed at global route by 179 on Metal2
# and Metal4, so global placement keeps it free. Buffers that repair adds later may still go there.
set limit_box [[$block findInst u_core.u_limit.u_macro] getBBox]
set equiv0_box [[$block findInst u_core.u_equiv0.u_macro] getBBox]
set channel [odb::dbBlockage_create $block [$limit_box xMax] [$limit_box yMin] [$equiv0_box xMin] \
  [$limit_box yMax]]
$channel setSoft

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl
global_connect

set kept [kept_cells]
set_dont_touch $kept
estimate_parasitics -placement
repair_design
unset_dont_touch $kept
global_connect

check_constrained
estimate_parasitics -placement
report_placement 3_place
write_db $flow_dir/3_place.odb
