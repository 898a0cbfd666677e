source flow/setup.tcl
read_db $::env(HANDOFF_DB)

set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
