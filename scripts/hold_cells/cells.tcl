# hold cells and the timing endpoints behind them
# Each cell named hold* is followed forward through every cell that is not a register or macro to the
# pins that close a timing check, and back through other hold cells to the pin that drives the chain.
# Writes one line a cell: name, master, area, driver, endpoints.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_endpoint_inst {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad] || [$inst findITerm CLK] != "NULL"}]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# endpoints of the cone that the cell drives, with the depth limit as a failure
proc endpoints_of {inst} {
  set endpoints {}
  set front [list $inst]
  array set seen {}
  for {set depth 0} {[llength $front] > 0} {incr depth} {
    if {$depth > 40} {
      error "hold cell [$inst getName]: no endpoint within 40 cells"
    }
    set next {}
    foreach cell $front {
      foreach output [output_iterms $cell] {
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
          lappend endpoints port:[$bterm getName]
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[is_endpoint_inst $load]} {
            lappend endpoints [iterm_name $iterm]
          } elseif {![info exists seen([$load getId])]} {
            set seen([$load getId]) 1
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $endpoints]
}

# the pin ahead of the chain of hold cells
proc driver_of {inst} {
  set cell $inst
  for {set depth 0} {$depth < 100} {incr depth} {
    set input [$cell findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      error "hold cell [$cell getName] has no connected input A"
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        error "net [$net getName] ahead of [$inst getName] has no driver"
      }
      return port:[[lindex $bterms 0] getName]
    }
    set cell [$driver getInst]
    if {![is_hold $cell]} {
      return [iterm_name $driver]
    }
  }
  error "hold cell [$inst getName]: chain longer than 100 cells"
}

set handle [open $::env(HOLD_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set endpoints [endpoints_of $inst]
  if {[llength $endpoints] == 0} {
    error "hold cell [$inst getName] reaches no endpoint"
  }
  puts $handle [join [list [$inst getName] [$master getName] [format %.4f $area] [driver_of $inst] \
    [join $endpoints ,]] "\t"]
  incr count
}
close $handle

# shift group of a clock pin: back through the tree to a group root, taking the test-mode input of
# every other clock multiplexer
proc shift_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    if {[regexp {^u_core\.clk_g([0-3])$} [$net getName] -> group]} {
      return g$group
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {A1 A CLK} {
      set input [$inst findITerm $pin]
      if {$input != "NULL"} {
        break
      }
    }
    if {$input == "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

set handle [open $::env(HOLD_GROUPS) w]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm == "NULL"} {
    set iterm [$inst findITerm A_CLK]
  }
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    continue
  }
  puts $handle "[$inst getName]\t[shift_group $iterm]"
}
close $handle
puts "hold cells: $count"
