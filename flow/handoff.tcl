source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)

# die abstract with the bond pads as pins
write_abstract_lef $handoff_dir/$design.lef

# netlists with and without the physical-only cells
# Fillers, diodes and bond pads connect only to supplies or to a port's own net, so the netlist that keeps
# them is written with supply pins.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP COVER PAD_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
puts "physical-only masters: $physical_masters"
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
