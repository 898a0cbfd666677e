source flow/setup.tcl
read_db $flow_dir/3_place.odb
set block [ord::get_db_block]

read_constraints constraints/func.sdc
set_estimate_rc
set_dont_use $dont_use_cells

detailed_placement
optimize_mirroring
check_placement -verbose

check_constrained
estimate_parasitics -placement
report_placement 4_detail
write_db $flow_dir/4_detail.odb

# layout picture with the pad ring
write_def $flow_dir/4_detail.def
set lefs [concat [list $tech_lef $stdcell_lef $io_lef] $sram_lefs [list $bondpad_lef]]
exec klayout -zz -rd def_file=$flow_dir/4_detail.def -rd image=$report_dir/placement.png -rd size=640 \
  -rd lefs=[join $lefs] -r flow/layout_image.py
file delete $flow_dir/4_detail.def
