# Shift mode: the tester clock and the four shift group clocks.
# While shifting, clock_ctrl passes the core clock pad to each group through the group's multiplexer, group k
# after k steps of the delay line. Each group is a clock of its own, generated from scan_clk divided by one at
# the output of its multiplexer and propagated, so that its latency is measured from the pad through the delay
# line and the group's tree. The pixel, relay and spi trees that hang from a group root in test mode take
# that group's clock. Port delays stay on scan_clk, the tester's edge at the pad.
# Sessions that load both corners at once read constraints/shift_one_clock.sdc (see its header).
source constraints/shift_one_clock.sdc

# shift group G0, the core clock without a delay step, through u_mux_g0
create_generated_clock -name scan_clk_g0 -source [get_ports core_clk] -divide_by 1 [get_pins u_core.u_clock_ctrl.u_mux_g0.u_mux/X]
# shift group G1, the core clock after one step of the delay line, through u_mux_g1
create_generated_clock -name scan_clk_g1 -source [get_ports core_clk] -divide_by 1 [get_pins u_core.u_clock_ctrl.u_mux_g1.u_mux/X]
# shift group G2, the core clock after two steps of the delay line, through u_mux_g2
create_generated_clock -name scan_clk_g2 -source [get_ports core_clk] -divide_by 1 [get_pins u_core.u_clock_ctrl.u_mux_g2.u_mux/X]
# shift group G3, the core clock after three steps of the delay line, through u_mux_g3
create_generated_clock -name scan_clk_g3 -source [get_ports core_clk] -divide_by 1 [get_pins u_core.u_clock_ctrl.u_mux_g3.u_mux/X]
# Each group clock measures its latency from the pad through its delay steps and tree.
set_propagated_clock [get_clocks {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]
# The tester's uncertainties hold for each group as for scan_clk.
set_clock_uncertainty -setup 0.6 [get_clocks {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]
