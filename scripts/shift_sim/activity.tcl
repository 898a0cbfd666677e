source flow/settings.tcl

foreach name {SHIFT_NETLIST SHIFT_ACTIVITY} {
  if {![info exists ::env($name)]} {
    puts "shift activity: $name is not set"
    exit 1
  }
}

read_liberty $stdcell_lib(typ)
read_liberty $io_lib(typ)
foreach lib $sram_lib(typ) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $stdcell_lef
read_lef $io_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $::env(SHIFT_NETLIST)
link_design $design

# the simulation's toggles must reach the pins that a power analysis reads
read_saif -scope shift_tb/dut $::env(SHIFT_ACTIVITY)
tee -quiet -variable annotation {report_activity_annotation}
if {![regexp {saif\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
  puts "shift activity: FAIL, no annotation report"
  exit 1
}
set pins [expr {$annotated + $unannotated}]
puts [format "shift activity: %d of %d pins annotated (%.1f%%)" $annotated $pins [expr {100.0 * $annotated / max($pins, 1)}]]
if {$annotated < 0.95 * $pins} {
  puts "shift activity: FAIL, fewer than 95% of the pins annotated"
  exit 1
}
puts "shift activity: PASS"
