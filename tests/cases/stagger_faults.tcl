set block [ord::get_db_block]
set out build/stagger/faults
if {[info exists ::env(STAGGER_FAULTS)]} {
  set out $::env(STAGGER_FAULTS)
}
file mkdir $out

proc fail {message} {
  puts "stagger faults: $message"
  exit 1
}

proc root_input {group} {
  set mux [$::block findInst u_core.u_clock_ctrl.u_mux_g$group.u_mux]
  if {$mux eq "NULL"} {
    fail "group root u_core.u_clock_ctrl.u_mux_g$group.u_mux is missing"
  }
  return [$mux findITerm A1]
}

# delay cells from the g2 tap to the g3 tap
set net [[root_input 2] getNet]
set last_net [[root_input 3] getNet]
set cells {}
while {$net ne $last_net} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_dlygate4sd* [[[$iterm getInst] getMaster] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "" || [llength $cells] > 16} {
    fail "no delay line from the g2 tap to the g3 tap"
  }
  lappend cells $next
  set net [[$next findITerm X] getNet]
}

# the parasitics of the fast corner without the net into the g3 root
if {![info exists ::env(STAGGER_SPEF_FAST)] || ![file readable $::env(STAGGER_SPEF_FAST)]} {
  fail "STAGGER_SPEF_FAST does not name a readable file"
}
set dropped [string map {\\ {}} [$last_net getName]]
set handle [open $::env(STAGGER_SPEF_FAST)]
set text [read $handle]
close $handle
set names [dict create]
foreach {line index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)$} $text] {
  dict set names $index [string map {\\ {}} $name]
}
set kept {}
set skip 0
set removed 0
foreach line [split $text "\n"] {
  if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    set skip [expr {[string map {\\ {}} $name] eq $dropped}]
    incr removed $skip
  }
  if {!$skip} {
    lappend kept $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
if {$removed != 1} {
  fail "net $dropped appears $removed times in $::env(STAGGER_SPEF_FAST)"
}
set handle [open $out/clock_net_dropped.spef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "stagger faults: $out/clock_net_dropped.spef has no parasitics for net $dropped"

# the last step of the delay line in plain buffers, as a resizer would leave it
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
foreach cell $cells {
  if {![$cell swapMaster $buffer]} {
    fail "cannot make [$cell getName] a buffer"
  }
}
write_db $out/delay_line.odb
set first [string map {\\ {}} [[lindex $cells 0] getName]]
set last [string map {\\ {}} [[lindex $cells end] getName]]
puts "stagger faults: $out/delay_line.odb has [llength $cells] buffers in place of the delay cells $first to $last"
