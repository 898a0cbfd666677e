source flow/setup.tcl
read_db $flow_dir/2_4_pdn.odb
set block [ord::get_db_block]

read_constraints constraints/func.sdc
check_constrained
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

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
