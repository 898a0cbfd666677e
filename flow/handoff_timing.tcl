source flow/settings.tcl
set_thread_count $thread_count

# one corner in the session, so that no arc takes another corner's delay
set corner $::env(HANDOFF_CORNER)
read_liberty $stdcell_lib($corner)
read_liberty $io_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set name ${design}_$corner
write_timing_model -library_name $name -cell_name $design $::env(HANDOFF_DIR)/$name.lib
