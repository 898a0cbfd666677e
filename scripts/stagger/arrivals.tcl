source flow/settings.tcl
source flow/reports.tcl

proc stop {message} {
  puts "stagger fail: $message"
  exit 1
}

foreach name {STAGGER_ODB STAGGER_SPEF STAGGER_CORNER STAGGER_MODE STAGGER_RESULT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(STAGGER_CORNER)
set mode $::env(STAGGER_MODE)
set spef $::env(STAGGER_SPEF)
if {$corner ni {fast slow}} {
  stop "corner $corner is neither fast nor slow"
}
if {$mode ni {shift func}} {
  stop "mode $mode is neither shift nor func"
}
set sdc constraints/$mode.sdc
if {$mode eq "shift" && [info exists ::env(STAGGER_SHIFT_SDC)] && $::env(STAGGER_SHIFT_SDC) ne ""} {
  set sdc $::env(STAGGER_SHIFT_SDC)
}
foreach file [list $::env(STAGGER_ODB) $spef $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# one corner only, so that no latency mixes corners
set_thread_count 1
read_liberty $stdcell_lib($corner)
read_liberty $io_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $::env(STAGGER_ODB)

# a flat layout may name cells with a slash, and its spef then gives another divider
set divider /
set handle [open $spef]
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
  if {[string match {\*D_NET*} $line]} {
    break
  }
}
close $handle
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
  stop "cannot read the parasitics $spef: $message"
}
sta::set_path_divider /

tee -quiet -variable sdc_log [list read_sdc $sdc]
puts $sdc_log
if {[regexp -nocase {not found|no match|matches nothing} $sdc_log]} {
  stop "$sdc names objects that do not exist"
}
puts "stagger: $mode constraints $sdc"
set_propagated_clock [all_clocks]
report_worst_slack -max

# registers and their groups
set block [ord::get_db_block]
set members [dict create]
set orphans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_slgcp* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set group [clock_group $clock_pin]
  if {$group eq ""} {
    lappend orphans [$inst getName]
    continue
  }

  # test mode hangs the pixel tree and the spi receive tree from g3, the relay trees from g1 and g2, the
  # pixel input and spi send trees from g0
  if {$mode eq "shift" && $group in {pix pixr1 pixr2 pixin spi spir}} {
    set group [dict get {pix g3 pixr1 g1 pixr2 g2 pixin g0 spi g0 spir g3} $group]
  }
  dict lappend members $group $clock_pin
}
if {$orphans ne {}} {
  stop "[llength $orphans] registers have a clock from no group root, first [lindex $orphans 0]"
}
foreach group {g0 g1 g2 g3} {
  if {![dict exists $members $group]} {
    stop "group [string toupper $group] has no registers"
  }
}

# while shifting, each register takes its group's clock where the constraints declare the groups
if {$mode eq "shift"} {
  foreach group {g0 g1 g2 g3} {
    set expected scan_clk
    if {[llength [get_clocks -quiet scan_clk_$group]] == 1} {
      set expected scan_clk_$group
    }
    foreach clock_pin [dict get $members $group] {
      set pin [get_pins [[$clock_pin getInst] getName]/CLK]
      set clocks [lsort [get_full_name [get_property $pin clocks]]]
      if {$clocks ne [list $expected]} {
        stop "register [get_full_name $pin] of [string toupper $group] takes [join $clocks ,], not $expected"
      }
    }
    puts "stagger: [llength [dict get $members $group]] registers of [string toupper $group] on $expected"
  }
}

# group roots, with the select that the mode's case analysis must give them
set stagger [expr {$mode eq "shift" ? 1 : 0}]
foreach index {0 1 2 3} {
  set root($index) [$block findInst u_core.u_clock_ctrl.u_mux_g$index.u_mux]
  if {$root($index) eq "NULL"} {
    stop "group root u_core.u_clock_ctrl.u_mux_g$index.u_mux is missing"
  }
  set value [sta::pin_sim_logic_value [get_pins [$root($index) getName]/S]]
  if {$value ne $stagger} {
    stop "group root [$root($index) getName] has select $value in $mode, not $stagger"
  }
}

# driving pin of each net ahead of a pin on the clock path, back to the pad
proc source_path {iterm} {
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    lappend path $driver
    set inst [$driver getInst]
    if {![[$inst getMaster] isCore]} {
      return $path
    }
    set select [$inst findITerm S]
    if {$select ne "NULL"} {
      set value [sta::pin_sim_logic_value [get_pins [$inst getName]/S]]
      if {$value ni {0 1}} {
        stop "clock multiplexer [$inst getName] has no constant select in $::mode"
      }
      set iterm [$inst findITerm A$value]
    } else {
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
      }
    }
    if {$iterm eq "NULL"} {
      stop "clock path stops at [$inst getName]"
    }
    if {[llength $path] > 256} {
      stop "clock path from [$inst getName] does not end"
    }
  }
}

# the annotation report escapes brackets and the timer's names do not
proc pin_name {iterm} {
  return [string map {\\ {}} [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
}

# every net of the clock network must carry parasitics
set clock_drivers [dict create]
foreach group [dict keys $members] {
  foreach clock_pin [dict get $members $group] {
    foreach driver [source_path $clock_pin] {
      if {[dict exists $clock_drivers [pin_name $driver]]} {
        break
      }
      dict set clock_drivers [pin_name $driver] 1
    }
  }
}
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  if {[string match Found* $line]} {
    puts "stagger: $line"
  }
  if {[regexp {^\s+(\S+)$} $line -> pin] && [dict exists $clock_drivers [string map {\\ {}} $pin]]} {
    lappend missing [string map {\\ {}} $pin]
  }
}
puts "stagger: [dict size $clock_drivers] clock nets, [llength $missing] without parasitics"
if {$missing ne {}} {
  stop "clock nets without parasitics from $spef, driven by [join [lrange $missing 0 9] {, }]"
}

set handle [open $::env(STAGGER_RESULT) w]
puts $handle "corner $corner"
puts $handle "mode $mode"

# earliest and latest arrival, early and late derate, at each group's registers
foreach group [lsort [dict keys $members]] {
  set early {}
  set late {}
  foreach clock_pin [dict get $members $group] {
    set pin [get_pins [[$clock_pin getInst] getName]/CLK]
    set early_arrival [get_property $pin arrival_min_rise]
    set late_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $early_arrival] || abs($early_arrival) > 1e6
        || ![string is double -strict $late_arrival] || abs($late_arrival) > 1e6} {
      stop "register [get_full_name $pin] has no clock arrival in $mode"
    }
    lappend early $early_arrival
    lappend late $late_arrival
  }
  set early [lsort -real $early]
  set late [lsort -real $late]
  puts $handle [format "group %s %d %.4f %.4f %.4f %.4f" $group [llength $early] \
    [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
}

# spread of the derates at the last pin that neighbouring groups share
if {$mode eq "shift"} {
  foreach {this next} {0 1 1 2 2 3} {
    set roots {}
    foreach index [list $this $next] {
      set path {}
      foreach driver [source_path [$root($index) findITerm X]] {
        lappend path [pin_name $driver]
      }
      lappend roots $path
    }
    set shared ""
    foreach pin [lindex $roots 1] {
      if {$pin in [lindex $roots 0]} {
        set shared $pin
        break
      }
    }
    if {$shared eq ""} {
      stop "the clock paths of G$this and G$next share no pin"
    }
    set spread [expr {[get_property [get_pins $shared] arrival_max_rise] - [get_property [get_pins $shared] arrival_min_rise]}]
    puts $handle [format "shared g%d g%d %s %.4f" $this $next $shared $spread]
  }
}
close $handle
puts "stagger: $corner $mode written to $::env(STAGGER_RESULT)"
