# scan-in branches
# Each chain's scan-in branch carries a delay line as long as the shift stagger, longer than a core period.
# scan_en is held low in this mode, so every scan flip-flop takes D and nothing travels on the branch; the
# equivalence of the scan netlist at scan_en 0 with the one before scan shows it. The branch is timed in
# shift, where its capture clock arrives three stagger steps late; here it is bounded by the shift period
# (20 ns) plus those three steps at the slow corner (3 x 3.4 ns), which the bound does not count because
# it ignores clock latency.
set scan_in_delays [get_cells -quiet scan_in_delay_*]
if {[llength $scan_in_delays] > 0} {
  set_max_delay -ignore_clock_latency 30.0 -through [get_pins -of_objects $scan_in_delays -filter "direction == output"]
}
