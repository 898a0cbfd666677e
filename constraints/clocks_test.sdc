# tester clock on the core clock pad, 50 MHz
create_clock -name scan_clk -period 20.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
