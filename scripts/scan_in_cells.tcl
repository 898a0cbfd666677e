# cells on the scan-in path of each chain in a routed database: shared with the pixel input register,
# the scan_in_delay_* line, and repair cells on the branch
proc stop {message} {
  puts "scan-in cells: FAIL, $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no database"
}

# cells from an input pin back to the pad, through cells with one signal input
proc path_to_pad {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      stop "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match u_pad_* [$inst getName]]} {
      return [list [$inst getName] $cells]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      stop "[$inst getName] ([[$inst getMaster] getName]) on the path has [llength $inputs] inputs"
    }
    lappend cells [$inst getName]
    set iterm [lindex $inputs 0]
    if {[llength $cells] > 200} {
      stop "path through [$inst getName] does not end"
    }
  }
}

set report $::env(SCAN_IN_CHAINS)
if {![file readable $report]} {
  stop "cannot read the chain report $report"
}
set handle [open $report]
set firsts {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\d)\s+\d+\s+g3:} $line -> chain]} {
    set fields [regexp -all -inline {\S+} $line]
    dict set firsts $chain [lindex $fields 11]
  }
}
close $handle
if {[dict size $firsts] != 8} {
  stop "the chain report $report gives [dict size $firsts] chains, not 8"
}

puts [format "%-6s %-10s %8s %8s %8s" chain pad delays repair shared]
foreach chain [lsort -integer [dict keys $firsts]] {
  set first [$block findInst [dict get $firsts $chain]]
  set pixel [$block findInst "u_core.u_pix_if.data_pad\\\[$chain\\\]_reg"]
  if {$first eq "NULL" || $pixel eq "NULL"} {
    stop "chain $chain: first register or pixel input register missing"
  }
  lassign [path_to_pad [$first findITerm SCD]] scan_pad scan_cells
  lassign [path_to_pad [$pixel findITerm D]] pixel_pad pixel_cells
  if {$scan_pad ne "u_pad_pix_data_$chain" || $pixel_pad ne $scan_pad} {
    stop "chain $chain: scan-in from $scan_pad, pixel input from $pixel_pad"
  }
  set delays 0
  set repair 0
  set shared 0
  foreach cell $scan_cells {
    if {$cell in $pixel_cells} {
      incr shared
    } elseif {[string match scan_in_delay_* $cell]} {
      incr delays
    } else {
      incr repair
    }
  }
  puts [format "%-6d %-10s %8d %8d %8d" $chain $scan_pad $delays $repair $shared]
}
