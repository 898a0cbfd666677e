source flow/setup.tcl
source flow/reports.tcl
read_db $flow_dir/7_6_setup.odb

# extraction drops the router's patches, so the views are written first
write_db $flow_dir/final.odb
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v
write_def $flow_dir/final.def

# parasitics at each corner, as sign-off extracts them
extract_corners $flow_dir/final
read_corner_spefs $flow_dir/final

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_corner_timing final
report_cell_figures final

# layout picture of the routed die
set lefs [concat [list $tech_lef $stdcell_lef $io_lef] $sram_lefs [list $bondpad_lef]]
exec klayout -zz -rd def_file=$flow_dir/final.def -rd image=$report_dir/final.png -rd size=800 \
  -rd lefs=[join $lefs] -r flow/layout_image.py
