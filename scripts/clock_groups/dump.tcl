# Clock arrival at every register clock pin and worst setup and hold slack at every timing endpoint, for one
# mode at one corner, written as a table for compare.py. One corner a session, so that no latency mixes
# corners.
source flow/settings.tcl

proc stop {message} {
  puts "clock groups fail: $message"
  exit 1
}

foreach name {GROUPS_ODB GROUPS_SPEF GROUPS_CORNER GROUPS_SDC GROUPS_RESULT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(GROUPS_CORNER)
set spef $::env(GROUPS_SPEF)
set sdc $::env(GROUPS_SDC)
if {$corner ni {fast slow}} {
  stop "corner $corner is neither fast nor slow"
}
foreach file [list $::env(GROUPS_ODB) $spef $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

set_thread_count 1
read_liberty $stdcell_lib($corner)
read_liberty $io_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $::env(GROUPS_ODB)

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
if {[regexp -nocase {not found|no match|matches nothing|error} $sdc_log]} {
  stop "$sdc names objects that do not exist"
}
set_propagated_clock [all_clocks]
report_clock_properties
report_worst_slack -max
report_worst_slack -min

proc number {value} {
  if {![string is double -strict $value]} {
    return none
  }
  if {abs($value) > 1e6} {
    return inf
  }
  return [format %.4f $value]
}

set handle [open $::env(GROUPS_RESULT) w]
puts $handle "# corner $corner sdc $sdc"

# every register clock pin: the clocks that reach it and its early and late arrival, rise and fall
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  stop "no register clock pin"
}
foreach pin $clock_pins {
  set clocks [lsort [get_full_name [get_property $pin clocks]]]
  if {$clocks eq {}} {
    set clocks none
  }
  set values {}
  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    lappend values [number [get_property $pin $property]]
  }
  puts $handle "clock [get_full_name $pin] [join $clocks ,] [join $values { }]"
}

# every endpoint: worst setup and hold slack
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  stop "no endpoint"
}
foreach pin $endpoints {
  puts $handle "end [get_full_name $pin] [number [get_property $pin slack_max]] [number [get_property $pin slack_min]]"
}
close $handle
puts "clock groups: [llength $clock_pins] register clock pins, [llength $endpoints] endpoints written to $::env(GROUPS_RESULT)"
