# ECO rounds on the routed database
# A round reads the drawn wires' parasitics, repairs, places only new and resized cells, destroys the wires
# of every net whose pins changed or moved, and routes those nets again around the rest.

set eco_filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# parasitics of the drawn wires, after the round's database is written
# Extraction rewrites the wires it reads, so a round starts from the parasitics that flow/extract.tcl
# wrote in a session of its own, and extracts in place only once its database is saved.
proc eco_extract {name} {
  extract_corners $::flow_dir/$name
  read_corner_spefs $::flow_dir/$name
}

# every signal net with its pins, each pin with its cell's master, location and orientation
proc eco_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# the masters of all placed cells, by name
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_begin {} {
  remove_fillers
  global_route -start_incremental
  set ::eco_nets [eco_snapshot]
  set ::eco_cells [eco_masters]
}

# places new and resized cells, reroutes what changed, fills, and repairs antennas on the new wires
proc eco_end {stage} {
  set block [ord::get_db_block]
  # cells that kept their master stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] == [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [eco_snapshot]
  set changed 0
  set added 0
  dict for {name pins} $after {
    if {[dict exists $::eco_nets $name] && [dict get $::eco_nets $name] == $pins} {
      continue
    }
    if {[dict exists $::eco_nets $name]} {
      incr changed
    } else {
      incr added
    }
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set cells_added 0
  set cells_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name]} {
      incr cells_added
    } elseif {[dict get $::eco_cells $name] != [[$inst getMaster] getName]} {
      incr cells_resized
    }
  }
  set cells_removed 0
  dict for {name master} $::eco_cells {
    if {[$block findInst $name] == "NULL"} {
      incr cells_removed
    }
  }
  set handle [open $::report_dir/${stage}_changes.txt w]
  puts $handle [format "%-30s %12s" item value]
  puts $handle [format "%-30s %12d" "cells added" $cells_added]
  puts $handle [format "%-30s %12d" "cells resized" $cells_resized]
  puts $handle [format "%-30s %12d" "cells removed" $cells_removed]
  puts $handle [format "%-30s %12d" "nets changed" $changed]
  puts $handle [format "%-30s %12d" "nets added" $added]
  close $handle
  puts [exec cat $::report_dir/${stage}_changes.txt]

  global_route -end_incremental -congestion_report_file $::report_dir/${stage}_congestion.rpt
  filler_placement $::eco_filler_cells
  check_placement -verbose
  global_connect

  set drc_report $::report_dir/${stage}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement $::eco_filler_cells
    check_placement -verbose
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $::report_dir/${stage}_antennas.rpt
  report_route_figures $stage $drc_report
}

# clock pins whose slew passes a bound get one buffer for each group of them within reach on their net
# A slow pin under an earlier round's buffer has that buffer removed and its loads grouped again, because
# a second buffer below the first delayed the last G0 registers by 0.09 ns and cost the stagger step.
# Each buffer sits halfway between the net's driver and its group, so that it splits the long wire.
proc eco_clock_slew {bound_ns buffer reach_um {prefix clock_slew}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # slow pins and the earlier buffers above them
  set loads {}
  set dissolved [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $bound_ns} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match clock_slew_* [[$driver getInst] getName]]} {
      lappend loads [list [$net getName] $pin]
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $dissolved [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    dict set dissolved [$inst getName] [$input getName]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend loads [list [$input getName] $load]
    }
  }

  # groups within reach
  set groups {}
  foreach load $loads {
    lassign $load net pin
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_net group_x group_y group_pins
      if {$group_net eq $net && abs($group_x - $x) + abs($group_y - $y) <= $reach_um} {
        set size [llength $group_pins]
        lappend group_pins $pin
        set group_x [expr {($group_x * $size + $x) / ($size + 1)}]
        set group_y [expr {($group_y * $size + $y) / ($size + 1)}]
        lset groups $index [list $group_net $group_x $group_y $group_pins]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $net $x $y [list $pin]]
    }
  }
  if {[llength $groups] > 64} {
    error "clock slew: [llength $groups] groups of clock pins over $bound_ns ns, more than a local fix can serve"
  }

  # earlier buffers removed
  dict for {name input_name} $dissolved {
    set inst [$block findInst $name]
    set input [$block findNet $input_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "clock slew: removed $name, its loads back on $input_name"
  }

  set count 0
  foreach group $groups {
    lassign $group net x y pins
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver != "NULL"} {
      set box [[$driver getInst] getBBox]
      set x [expr {($x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu) / 2.0}]
      set y [expr {($y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / 2.0}]
    }
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts "clock slew: buffer ${prefix}_$count on $net for [llength $pins] clock pins at [format {%.0f %.0f} $x $y] um"
    incr count
  }
  return $count
}

# input pads whose inside pin drives its net too slowly get a buffer just inside the core
# The test_mode pad drives the first level of its own tree across the die (1.25 ns at slow, against 1.2).
proc eco_pad_drivers {bound_ns buffer} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set count 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm p2c]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/p2c]
    if {[get_property $pin slew_max] <= $bound_ns} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {10.0 * $dbu}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set net_name [[$iterm getNet] getName]
    insert_buffer -net [get_nets $net_name] -buffer_cell $buffer -location [list [expr {$x / $dbu}] \
      [expr {$y / $dbu}]] -buffer_name pad_driver_$count -net_name pad_driver_net_$count
    puts "pad driver: buffer pad_driver_$count on $net_name"
    incr count
  }
  return $count
}

# drivers whose pins still break a slew or capacitance limit after repair_design get a strong buffer
# beside them, which then drives the whole net
# repair_design judges a changed net by its placement estimate, and left weak gates on two-pin nets of up
# to 344 um that detour through the row N channel, at 3.2 ns of slew against 2.5 (backend_06).
# PREFIX names the new buffers and nets, so that each round names its own.
proc eco_drive_long_nets {buffer {prefix long_net}} {
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    if {[string match u_pad_* $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin == ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net == ""} {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  foreach net_name [dict keys $nets] {
    # the timer's name of a net in an arrayed instance has bare brackets, which the database's name escapes
    set db_net [sta::sta_to_db_net [dict get $nets $net_name]]
    if {$db_net == "NULL" || [$db_net getSigType] == "CLOCK"} {
      continue
    }
    set driver [$db_net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    if {[catch {insert_buffer -net [dict get $nets $net_name] -buffer_cell $buffer -location $location \
      -buffer_name ${prefix}_driver_$count -net_name ${prefix}_$count} message]} {
      puts "long net: $net_name left as it is: $message"
      continue
    }
    puts "long net: buffer ${prefix}_driver_$count drives $net_name"
    incr count
  }
  return $count
}

