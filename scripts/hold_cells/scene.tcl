source flow/settings.tcl

# worst hold path to each endpoint of a hold cell, in one mode at one corner as sign-off times them
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set_thread_count $thread_count
read_liberty $stdcell_lib($corner)
read_liberty $io_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF_PREFIX)_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set names {}
set handle [open $::env(HOLD_CELLS)]
foreach line [split [string trim [read $handle]] "\n"] {
  foreach endpoint [split [lindex [split $line "\t"] 4] ,] {
    lappend names $endpoint
  }
}
close $handle
set pins {}
foreach name [lsort -unique $names] {
  if {[string match port:* $name]} {
    set object [get_ports [string range $name 5 end]]
  } else {
    set object [get_pins $name]
  }
  if {[llength $object] != 1} {
    error "endpoint $name not found"
  }
  lappend pins $object
}

set ends [sta::find_timing_paths -to $pins -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set handle [open $::env(HOLD_OUT) w]
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  puts $handle [join [list $endpoint [format %.4f [expr {[get_property $end slack] * 1.0}]] $startpoint] "\t"]
}
close $handle
puts "$mode $corner: [llength $pins] endpoints, [llength $ends] with a hold check"
