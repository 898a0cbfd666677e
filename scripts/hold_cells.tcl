source flow/reports.tcl

# where the hold delay cells sit: each chain of delay cells is followed forward to the registers it
# feeds and back to the cell that drives it, and counted by the groups and units at both ends
set block [ord::get_db_block]
proc unit {name} {
  if {[regexp {^u_core\.(u_[a-z_0-9]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_pad_[a-z_]+)} $name -> pad]} {
    return $pad
  }
  return other
}
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  # back to the first cell that is not a hold cell
  set source $inst
  for {set depth 0} {$depth < 100 && [is_hold $source]} {incr depth} {
    set input [$source findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver == "NULL"} {
      set source NULL
      break
    }
    set source [$driver getInst]
  }
  # forward along single loads to a register
  set sink $inst
  set pin ""
  for {set depth 0} {$depth < 100} {incr depth} {
    set output [$sink findITerm X]
    if {$output == "NULL"} {
      set output [$sink findITerm Y]
    }
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      break
    }
    set next ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next $iterm
        break
      }
    }
    if {$next == ""} {
      break
    }
    set sink [$next getInst]
    set pin [[$next getMTerm] getName]
    if {[$sink findITerm CLK] != "NULL" || [[$sink getMaster] isBlock]} {
      break
    }
  }
  set from [expr {$source == "NULL" ? "port" : [unit [$source getName]]}]
  set from_group ""
  if {$source != "NULL" && [$source findITerm CLK] != "NULL"} {
    set from_group [clock_group [$source findITerm CLK]]
  }
  set to [unit [$sink getName]]
  set to_group ""
  if {[$sink findITerm CLK] != "NULL"} {
    set to_group [clock_group [$sink findITerm CLK]]
  }
  dict incr counts "$from $from_group -> $to $to_group $pin"
}
puts "hold cells: $total"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts]] {
  puts [format "hold %6d  %s" $count $key]
}
