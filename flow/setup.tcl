source flow/settings.tcl
file mkdir $report_dir
set_thread_count $thread_count

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $stdcell_lib($corner)
  read_liberty -corner $corner $io_lib($corner)
  foreach lib $sram_lib($corner) {
    read_liberty -corner $corner $lib
  }
}

# wire parasitics for the estimates at placement and global route
# The tech LEF's layer values give Metal3 0.49 ohm and 0.092 fF a micron; the flow platform's values, correlated
# with the extraction rules, give about 1.5 ohm and 0.18 fF. Estimated with the LEF's values, the routed design
# missed slow-corner setup by 3.5 ns on paths the estimate passed (backend_05). The platform's wire values and
# the fitted routing-layer values of settings.tcl are used, and each corner's capacitance is scaled as
# sign-off scales the extracted one.
# Vias take the kit's resistance per cut (20 ohm on Via1 to Via4), ten times the platform's.
proc set_estimate_rc {} {
  lassign [estimate_values] layers wires
  foreach corner {slow fast} {
    set factor $::capacitance_factor($corner)
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    foreach {kind resistance capacitance} $wires {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
      set ohms [[[ord::get_db_tech] findLayer $via] getResistance]
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# parasitics of the drawn wires at each corner
# The typical file is what OpenRCX writes; the slow and fast ones differ only in their capacitance unit.
proc write_corner_spefs {prefix} {
  set handle [open ${prefix}_typ.spef]
  set text [read $handle]
  close $handle
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    error "${prefix}_typ.spef: no single capacitance unit line of 1 PF"
  }
  foreach corner {slow fast} {
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::capacitance_factor($corner) PF"]
    close $handle
  }
}

proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef ${prefix}_typ.spef
  write_corner_spefs $prefix
}

proc read_corner_spefs {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# core rectangle and notch corner in microns, from the core polygon
proc core_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getCoreArea]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set notch {}
  set points [[$block getCoreAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [expr {[$point getX] / double($dbu)}]
    set y [expr {[$point getY] / double($dbu)}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set notch [list $x $y]
    }
  }
  if {$notch == {}} {
    error "core outline has no notch"
  }
  return [list $x0 $y0 $x1 $y1 {*}$notch]
}

# reads a constraint file and fails on any name that matches nothing
proc read_constraints {file} {
  if {![file exists $file]} {
    error "constraints $file missing"
  }
  tee -quiet -variable log [list read_sdc $file]
  puts $log
  if {[regexp -nocase {not found|no match|matches nothing|unknown} $log]} {
    error "constraints $file name objects that do not exist"
  }
}

# fails on an endpoint that no constraint reaches
proc check_constrained {} {
  tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  puts $log

  # a forwarded clock's own port is the source of its clock, not a data endpoint
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set misses {}
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp -nocase {unconstrained endpoint} $line]} {
      set section unconstrained
      continue
    }
    if {[regexp -nocase {no clock|not clocked|generated clock} $line]} {
      lappend misses $line
      set section other
      continue
    }
    if {[regexp {^\s+(\S+)} $line -> name]} {
      if {$section eq "unconstrained" && $name in $clock_ports} {
        continue
      }
      if {$section ne ""} {
        lappend misses $name
      }
    }
  }
  if {$misses != {}} {
    error "timing is not fully constrained: [join $misses {, }]"
  }
}

proc kept_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set keep 0
    foreach pattern $::kept_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set keep 1
      }
    }
    foreach pattern $::kept_names {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {$keep} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}

# timing, utilization and cell figures of a placed stage
proc report_placement {stage} {
  set block [ord::get_db_block]
  lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
  set l_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set handle [open $::report_dir/$stage.txt w]
  puts $handle [format "%-30s %12s" item value]
  puts $handle [format "%-30s %12.3f" "wns ns (slow, func)" [expr {min($wns, 0.0) * 1e9}]]
  puts $handle [format "%-30s %12.3f" "tns ns (slow, func)" [expr {$tns * 1e9}]]
  puts $handle [format "%-30s %12.3f" "hold ns (worst corner, func)" [expr {$hold * 1e9}]]
  puts $handle [format "%-30s %12d" "standard cells" $cells]
  puts $handle [format "%-30s %12.1f" "standard cell area um2" $cell_area]
  puts $handle [format "%-30s %12.1f" "macro area um2" $macro_area]
  puts $handle [format "%-30s %12.3f" "utilization" [expr {($cell_area + $macro_area) / $l_area}]]
  close $handle
  puts [exec cat $::report_dir/$stage.txt]
  report_checks -path_delay max -group_path_count 5 -format end > $::report_dir/${stage}_paths.txt
  report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::report_dir/${stage}_paths.txt
}
