source flow/settings.tcl

# worst setup and hold slack of each port group, in one mode at one corner as sign-off times them
foreach name {PORTS_DB PORTS_SPEF_PREFIX PORTS_MODE PORTS_CORNER PORTS_RESULT} {
  if {![info exists ::env($name)]} {
    puts "port budgets: $name is not set"
    exit 1
  }
}
set corner $::env(PORTS_CORNER)
set mode $::env(PORTS_MODE)
set_thread_count 1
read_liberty $stdcell_lib($corner)
read_liberty $io_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $::env(PORTS_DB)
read_spef $::env(PORTS_SPEF_PREFIX)_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# port groups of the budgets, inputs by their paths from the port and outputs by their paths to it
if {$mode in {func bist}} {
  set groups {
    pixel_inputs from {pix_data* pix_fval pix_lval}
    output_bus to {out_data* out_valid}
    spi_inputs from {spi_cs_n spi_mosi}
    spi_output to {spi_miso}
    reset_release from {rst_n}
  }
} else {
  set groups {
    test_inputs from {pix_* spi_* rst_n test_mode scan_en}
    test_outputs to {out_* spi_miso}
  }
}

proc worst {direction ports delay} {
  set ends [sta::find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set best {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$best eq {} || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $best
}

set handle [open $::env(PORTS_RESULT) w]
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    puts "port budgets: group $group matches no port"
    exit 1
  }
  foreach delay {max min} {
    set result [worst $direction $ports $delay]
    if {$result eq {}} {
      puts $handle [format "%-14s %-8s %-5s %-4s %10s %s" $group $mode $corner $delay none -]
      continue
    }
    lassign $result slack start end
    puts $handle [format "%-14s %-8s %-5s %-4s %10.3f %s -> %s" $group $mode $corner $delay $slack $start $end]
  }
}
close $handle
puts "port budgets: $mode at $corner written to $::env(PORTS_RESULT)"
