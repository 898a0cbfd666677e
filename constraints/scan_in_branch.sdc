# scan-in branches
# Each chain's scan-in branch carries a delay line as long as the shift stagger, longer than a core period.
# scan_en is held low in this mode, so every scan flip-flop takes D and nothing travels on the branch; the
# equivalence of the scan netlist at scan_en 0 with the one before scan shows it. The branch is timed in
# shift, and here it keeps the budget it has there as a bound: the shift period (20 ns) less its setup
# uncertainty (0.6 ns), plus the earliest clock arrival at a G3 register in shift at the slow corner (13.8 ns,
# the tree's insertion delay and three stagger steps; 13.908 ns on the trees of 7da5ef0, 14.113 ns in
# backend_11, rounded down to a whole 0.1 ns and one step further, so that a rebuild of nearly the same trees
# stays above it). The bound ignores clock latency, and the timer takes the register's setup time off it but
# not the uncertainty, so the uncertainty is written into it.
set scan_in_delays [get_cells -quiet scan_in_delay_*]
if {[llength $scan_in_delays] > 0} {
  set_max_delay -ignore_clock_latency 33.2 -through [get_pins -of_objects $scan_in_delays -filter "direction == output"]
}
