proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb [setting STAGGER_ODB build/flow/final.odb]
set out [setting STAGGER_OUT build/stagger]
set corner_name(fast) fast_1p32V_m40C
set corner_name(slow) slow_1p08V_125C
set spef(fast) [setting STAGGER_SPEF_FAST build/flow/final_fast.spef]
set spef(slow) [setting STAGGER_SPEF_SLOW build/flow/final_slow.spef]
set step_min 1.0
set skew_max 0.6

file mkdir $out
set report [open $out/stagger.txt w]
proc say {line} {
  puts $line
  puts $::report $line
}

proc give_up {message} {
  say "stagger: $message"
  say "STAGGER FAIL"
  close $::report
  exit 1
}

# inputs
if {![file readable $odb]} {
  give_up "cannot read the database $odb"
}
say "stagger: database $odb"
say "stagger: shift constraints [setting STAGGER_SHIFT_SDC constraints/shift.sdc]"
foreach corner {fast slow} {
  if {![file readable $spef($corner)]} {
    give_up "cannot read the parasitics of $corner_name($corner), $spef($corner)"
  }
  say "stagger: parasitics of $corner_name($corner) from $spef($corner)"
}

# one session for each corner and mode, two at a time
set misses 0
set failed {}
foreach corner {fast slow} {
  set sessions {}
  foreach mode {shift func} {
    set result $out/${corner}_$mode.txt
    set log $out/${corner}_$mode.log
    file delete $result
    set ::env(STAGGER_ODB) $odb
    set ::env(STAGGER_SPEF) $spef($corner)
    set ::env(STAGGER_CORNER) $corner
    set ::env(STAGGER_MODE) $mode
    set ::env(STAGGER_RESULT) $result
    set channel [open [list | openroad -no_init -exit -threads 1 scripts/stagger/arrivals.tcl >& $log] w]
    lappend sessions $channel $corner $mode $log
  }
  foreach {channel corner mode log} $sessions {
    if {[catch {close $channel}]} {
      set handle [open $log]
      set messages [regexp -all -inline -line {^(?:stagger fail: |Error).*$} [read $handle]]
      close $handle
      if {$messages eq {}} {
        set messages [list "no message, see $log"]
      }
      foreach message $messages {
        say "FAIL $corner_name($corner) $mode session: [regsub {^stagger fail: } $message {}]"
      }
      lappend failed "$corner $mode"
      incr misses
    }
  }
}

# arrivals by corner, mode and group
foreach corner {fast slow} {
  foreach mode {shift func} {
    set result $out/${corner}_$mode.txt
    if {"$corner $mode" in $failed || ![file exists $result]} {
      continue
    }
    set handle [open $result]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^group (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> group flops early_min early_max late_min late_max]} {
        set arrival($corner,$mode,$group) [list $flops $early_min $early_max $late_min $late_max]
      }
      if {[regexp {^shared (\S+) (\S+) (\S+) (\S+)$} $line -> this next pin spread]} {
        set shared($corner,$this) [list $pin $spread]
      }
    }
    close $handle
  }
}

say ""
say [format "%-16s %-6s %-6s %6s %10s %10s %10s %10s %8s %6s" corner mode group flops \
  early_min early_max late_min late_max skew_ns bar_ns]
set skew_verdicts {}
foreach corner {fast slow} {
  foreach mode {shift func} {
    foreach group {g0 g1 g2 g3 pix pixr1 pixr2 pixin spi spir} {
      if {![info exists arrival($corner,$mode,$group)]} {
        continue
      }
      lassign $arrival($corner,$mode,$group) flops early_min early_max late_min late_max
      set skew [expr {max($early_max - $early_min, $late_max - $late_min)}]
      set bar -
      if {$group in {g0 g1 g2 g3}} {
        set bar $skew_max
        set pass [expr {$skew <= $skew_max}]
        lappend skew_verdicts $pass [format "skew of %s in %s at %s: %.3f ns, at most %.1f ns" \
          [string toupper $group] $mode $corner_name($corner) $skew $skew_max]
      }
      say [format "%-16s %-6s %-6s %6d %10.3f %10.3f %10.3f %10.3f %8.3f %6s" $corner_name($corner) $mode \
        [string toupper $group] $flops $early_min $early_max $late_min $late_max $skew $bar]
    }

    # the four trees are balanced as one while the line is bypassed
    if {$mode eq "func" && [info exists arrival($corner,$mode,g3)]} {
      set early {}
      set late {}
      foreach group {g0 g1 g2 g3} {
        lassign $arrival($corner,$mode,$group) flops early_min early_max late_min late_max
        lappend early $early_min $early_max
        lappend late $late_min $late_max
      }
      set early [lsort -real $early]
      set late [lsort -real $late]
      set skew [expr {max([lindex $early end] - [lindex $early 0], [lindex $late end] - [lindex $late 0])}]
      say [format "%-16s %-6s %-6s %6s %10.3f %10.3f %10.3f %10.3f %8.3f %6s" $corner_name($corner) $mode \
        G0-G3 "" [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end] $skew -]
    }
  }
}

# A step is the earliest early arrival of the later group less the latest late arrival of the earlier
# one, plus the spread of the two derates at the last pin that both clock paths share. This is the hold
# margin that a path from the later group into the earlier one gains. early_only compares early
# arrivals alone and is printed for reference.
say ""
say [format "%-16s %-9s %14s %12s %14s %8s %6s %10s  %s" corner step earliest_next latest_this shared_spread \
  step_ns bar_ns early_only shared_pin]
set step_verdicts {}
foreach corner {fast slow} {
  foreach {this next} {g0 g1 g1 g2 g2 g3} {
    if {![info exists arrival($corner,shift,$next)] || ![info exists shared($corner,$this)]} {
      continue
    }
    set earliest [lindex $arrival($corner,shift,$next) 1]
    set latest [lindex $arrival($corner,shift,$this) 4]
    lassign $shared($corner,$this) pin spread
    set step [expr {$earliest - $latest + $spread}]
    set name "[string toupper $this] -> [string toupper $next]"
    set bar -
    if {$corner eq "fast"} {
      set bar $step_min
      lappend step_verdicts [expr {$step >= $step_min}] [format "step %s at %s: %.3f ns, at least %.1f ns" \
        $name $corner_name($corner) $step $step_min]
    }
    set early_only [expr {$earliest - [lindex $arrival($corner,shift,$this) 2]}]
    say [format "%-16s %-9s %14.3f %12.3f %14.3f %8.3f %6s %10.3f  %s" $corner_name($corner) $name $earliest \
      $latest $spread $step $bar $early_only $pin]
  }
}

say ""
set verdicts [concat $step_verdicts $skew_verdicts]
foreach {pass text} $verdicts {
  if {$pass} {
    say "PASS $text"
  } else {
    say "FAIL $text"
    incr misses
  }
}

# every item must have been judged
set expected [expr {3 + 4 * 2 * 2}]
set judged [expr {[llength $verdicts] / 2}]
if {$judged != $expected} {
  say "FAIL $judged of $expected items judged"
  incr misses
}
if {$misses > 0} {
  say "STAGGER FAIL"
  close $report
  exit 1
}
say "STAGGER PASS"
close $report
