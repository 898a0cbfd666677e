# a bad declaration for the clock group comparison: G1 with its source latency set to zero
source constraints/shift.sdc
set_clock_latency -source 0.0 [get_clocks scan_clk_g1]
