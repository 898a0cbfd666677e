# scan data inputs while scan_en is low
# scan_en is held low by case analysis in this mode, so every scan flip-flop takes D and nothing travels on SCD.
# The equivalence of the scan netlist with scan_en at 0 to the one before scan shows it; the paths are timed in shift.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins] > 0} {
  set_false_path -to $scan_data_pins
}
