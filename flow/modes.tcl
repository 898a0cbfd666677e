# every mode at both corners in one session
# A scene is one mode at one corner, with that corner's cell views and parasitics, so that a repair for one
# mode sees what it costs the others. Shift hold repair strung eight delay cells on a pixel input, whose
# functional setup then missed by 0.135 ns at slow while shift hold kept 0.28 ns to spare (backend_07).

set mode_names {func bist shift capture}
set scene_corners {slow fast}

proc read_scene_libraries {} {
  foreach corner $::scene_corners {
    read_liberty $::stdcell_lib($corner)
    read_liberty $::io_lib($corner)
    foreach lib $::sram_lib($corner) {
      read_liberty $lib
    }
  }
}

# reads each mode's constraints and defines its scenes on the parasitics PREFIX_slow.spef and PREFIX_fast.spef
# EXTRA maps a mode to commands of this session that follow its constraints; they take effect only when given
# before the scenes are defined.
proc define_mode_scenes {prefix {extra {}}} {
  set ::clock_tree_built 1
  foreach mode $::mode_names {
    # Both corners are loaded here, so shift is read with the tester clock alone: a generated group clock
    # would take the slow corner's latency at the fast one (constraints/shift_one_clock.sdc).
    set file constraints/$mode.sdc
    if {$mode eq "shift"} {
      set file constraints/shift_one_clock.sdc
    }
    tee -quiet -variable log [list read_sdc -mode $mode $file]
    puts $log
    if {[regexp -nocase {not found|no match|matches nothing|unknown} $log]} {
      error "constraints of $mode name objects that do not exist"
    }
    if {[dict exists $extra $mode]} {
      eval [dict get $extra $mode]
    }
    set_propagated_clock [all_clocks]
  }
  foreach corner $::scene_corners {
    read_spef -name $corner ${prefix}_$corner.spef
  }
  foreach mode $::mode_names {
    foreach corner $::scene_corners {
      define_scene ${mode}_$corner -mode $mode -spef $corner \
        -liberty [concat [list $::stdcell_lib($corner) $::io_lib($corner)] $::sram_lib($corner)]
    }
  }
}

# the estimate of a changed wire at each scene, as setup.tcl sets it for each corner
proc set_scene_estimate_rc {} {
  lassign [estimate_values] layers wires
  foreach mode $::mode_names {
    foreach corner $::scene_corners {
      set scene ${mode}_$corner
      set factor $::capacitance_factor($corner)
      foreach {layer resistance capacitance} $layers {
        set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      }
      foreach {kind resistance capacitance} $wires {
        set_wire_rc -corner $scene -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      }
      foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        set ohms [[[ord::get_db_tech] findLayer $via] getResistance]
        set_layer_rc -corner $scene -via $via -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
}

proc report_scene_timing {stage} {
  set handle [open $::report_dir/${stage}_timing.txt w]
  puts $handle [format "%-16s %10s %10s %10s %10s" scene wns_ns tns_ns hold_ns hold_tns_ns]
  foreach mode $::mode_names {
    foreach corner $::scene_corners {
      set scene [sta::find_scene ${mode}_$corner]
      puts $handle [format "%-16s %10.3f %10.3f %10.3f %10.3f" ${mode}_$corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
  }
  close $handle
  puts [exec cat $::report_dir/${stage}_timing.txt]
  report_checks -path_delay max -group_path_count 5 -format end > $::report_dir/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 5 -format end >> $::report_dir/${stage}_paths.txt
  report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::report_dir/${stage}_paths.txt
  report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $::report_dir/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.txt
}
