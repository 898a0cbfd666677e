# board edges and loads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# tester timing on every other pin, scan-in, scan-out and reset included
set_input_delay -clock scan_clk -max 9.0 [all_inputs -no_clocks]
set_input_delay -clock scan_clk -min 0.0 [all_inputs -no_clocks]
set_output_delay -clock scan_clk -max 8.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
