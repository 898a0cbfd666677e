source flow/setup.tcl
read_db $flow_dir/2_2_macros.odb

# the kit's scan flops are swapped in before the power grid exists
source flow/scan_replace.tcl
global_connect

write_db $flow_dir/2_3_scan.odb
