# scan-in branches
# Each chain's scan-in branch carries a delay line as long as the shift stagger, longer than a core period.
# scan_en is held low in this mode, so every scan flip-flop takes D and nothing travels on the branch; the
# equivalence of the scan netlist at scan_en 0 with the one before scan shows it. The branch is timed in
# shift, where its capture clock arrives three stagger steps late; here it is only bounded. The bound is
# the shift period (20 ns), plus three stagger steps at the slow corner (3 x 3.4 ns), plus the tree's own
# insertion delay to the first group at the slow corner (about 3 ns), all of which the bound leaves out as it
# ignores clock latency. 30 ns, without the tree's delay, failed in capture by 1.355 ns (backend_05) on a
# branch that shift timing passed.
set scan_in_delays [get_cells -quiet scan_in_delay_*]
if {[llength $scan_in_delays] > 0} {
  set_max_delay -ignore_clock_latency 33.0 -through [get_pins -of_objects $scan_in_delays -filter "direction == output"]
}
