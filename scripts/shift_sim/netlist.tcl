set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "shift netlist: no database loaded (openroad -db FILE)"
  exit 1
}
if {![info exists ::env(SHIFT_NETLIST)]} {
  puts "shift netlist: SHIFT_NETLIST is not set"
  exit 1
}

# cells without function or simulation model
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(bondpad_.*|sg13g2_Corner|sg13g2_Filler.*|sg13g2_fill_.*|sg13g2_decap_.*|sg13g2_antennanp)$} $master]} {
    lappend removed $master
  }
}
set removed [lsort -unique $removed]

file mkdir [file dirname $::env(SHIFT_NETLIST)]
write_verilog -remove_cells $removed $::env(SHIFT_NETLIST)
puts "shift netlist: [$block getName], [llength [$block getInsts]] instances, left out: $removed"
