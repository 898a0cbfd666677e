# hold delay moved off functional paths, to the endpoint that needs it
# A hold cell ahead of a fan-out delays every path through it, though the hold check that asked for it may
# be one branch's. On backend_11's route, after the hold-cell trim, five hold cells between the line
# assigner's a22oi _31302_ and the inverter _31304_ (fan-out 5) carried about 2.7 ns at slow into the merge
# engine and the equivalence table's port in func, which then missed setup by up to 0.22 ns once
# extracted, while the hold check they served was the linker's pair_held_seen[0] in shift, on one branch.
# For each such hold cell on a path short of the setup margin, the endpoints behind it whose hold slack
# (over all scenes) the swap for sg13g2_buf_1 could take under the margin are found; if they are at most
# three and each has 1 ns of setup to spare, each gets a delay cell of its own in front of it, and the hold
# cell is swapped. The swap is undone if the hold slack through the cell still falls under the margin or its
# setup slack does not rise; the new cells then stay, since they only add hold slack where setup has room.
# Cells are not taken out, as remove_buffers stops the incremental global route (GRT-0703).
# The new cells are named hold_relocate_* and count as hold cells.

proc relocate_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

proc relocate_one_pin {name} {
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    error "pin $name not found"
  }
  return $pins
}

# the hold cells whose worst setup slack, over all scenes, is short of SETUP_MARGIN, worst first
# Pin properties only: path points read after netlist edits crashed the timer (a graph edge table index).
proc relocate_candidates {setup_margin delay_masters} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || [[$inst getMaster] getName] ni $delay_masters} {
      continue
    }
    set slack [relocate_slack [relocate_one_pin [$inst getName]/X] max]
    if {$slack < $setup_margin} {
      lappend cells [list [$inst getName] $slack]
    }
  }
  return [lmap entry [lsort -real -increasing -index 1 $cells] {lindex $entry 0}]
}

proc eco_relocate_hold {setup_margin hold_margin stage} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  set new_master sg13g2_dlygate4sd3_1
  # the most hold slack that the swap for buf_1 can take from a path, at slow (dlygate4sd3_1 0.71 ns
  # against buf_1 0.16 ns with a light load), with room for the wire
  set swap_loss 0.6
  # a new delay cell goes only in front of an endpoint with this much setup to spare
  set endpoint_room 1.0
  set moved 0
  set refused 0
  set failed 0
  set added 0
  set tried {}
  for {set round 0} {$round < 400} {incr round} {
    set cells {}
    foreach name [relocate_candidates $setup_margin $delay_masters] {
      if {$name ni $tried} {
        lappend cells $name
      }
    }
    if {[llength $cells] == 0} {
      break
    }
    set name [lindex $cells 0]
    lappend tried $name
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set pin [relocate_one_pin $name/X]
    set setup_before [relocate_slack $pin max]
    # the endpoints behind the cell whose hold the swap could break
    # read from the report, since path-end properties read after netlist edits crashed the timer
    tee -quiet -variable text [list report_checks -through $pin -path_delay min \
      -slack_max [expr {$hold_margin + $swap_loss}] -group_path_count 20 -endpoint_path_count 1 -format end]
    set endpoints {}
    set fit 1
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+) \(([^)]*)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> endpoint_name]} {
        continue
      }
      if {$endpoint_name in $endpoints} {
        continue
      }
      set endpoint [get_pins -quiet $endpoint_name]
      if {[llength $endpoint] != 1 || [string first / $endpoint_name] < 0
          || [relocate_slack $endpoint max] < $endpoint_room} {
        set fit 0
        break
      }
      lappend endpoints $endpoint_name
    }
    if {!$fit || [llength $endpoints] > 3} {
      incr refused
      continue
    }
    foreach endpoint_name $endpoints {
      set endpoint [get_pins $endpoint_name]
      set endpoint_inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
      if {$endpoint_inst == "NULL" || $endpoint_inst == ""} {
        error "instance of endpoint $endpoint_name not found"
      }
      lassign [$endpoint_inst getLocation] x y
      set new_name hold_relocate_$added
      insert_buffer -load_pins $endpoint -buffer_cell $new_master -buffer_name $new_name \
        -net_name ${new_name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr added
    }
    replace_cell [get_cells $name] sg13g2_buf_1
    if {[relocate_slack $pin min] < $hold_margin || [relocate_slack $pin max] <= $setup_before} {
      # the new cells stay, as they only add hold slack at endpoints with setup to spare
      replace_cell [get_cells $name] $master
      incr failed
      continue
    }
    incr moved
  }
  set handle [open $::report_dir/${stage}_relocate.txt w]
  puts $handle [format "%-34s %12s" item value]
  puts $handle [format "%-34s %12.3f" "setup margin ns" $setup_margin]
  puts $handle [format "%-34s %12.3f" "hold margin ns" $hold_margin]
  puts $handle [format "%-34s %12d" "hold cells tried" [llength $tried]]
  puts $handle [format "%-34s %12d" "moved to endpoints" $moved]
  puts $handle [format "%-34s %12d" "left, endpoints unfit" $refused]
  puts $handle [format "%-34s %12d" "left after trial" $failed]
  puts $handle [format "%-34s %12d" "delay cells added" $added]
  close $handle
  puts [exec cat $::report_dir/${stage}_relocate.txt]
}
