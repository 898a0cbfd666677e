# Shift mode with the tester clock alone, as release 1.1 declared it.
# constraints/shift.sdc adds the four shift group clocks to this. Sessions that load the slow and fast corners
# together read this file instead: in such a session OpenSTA gives a generated clock's capture edge the slow
# corner's latency up to its source pin at the fast corner too (11.79 ns against 4.54 ns at the G3 root), and
# times every G3 register of the release 1.1 database 7 ns short of hold at fast (runs/clock_groups_1.2.rst).
# With one corner loaded, the two declarations time every register and endpoint alike (the same record).

source constraints/clocks_test.sdc

# Shifting holds test_mode high, so the pixel domain and the spi receive and write registers run on G3, the
# pixel relay stages on G1 and G2, and the pixel input registers and the spi send register on G0.
set_case_analysis 1 [get_ports test_mode]
# Shifting holds scan_en high, so group k takes the core clock after k steps of the delay line.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high while shifting, as an asynchronous reset would corrupt the chains.
set_case_analysis 1 [get_ports rst_n]

# pixel input registers of the scan inputs
# scan_en is high while shifting, so these scan flip-flops take SCD, and the pixel pads that drive their D
# pins are not sampled (make shift-sim shifts every chain of the final netlist through them). Their hold on
# D in shift asked for 0.7 ns more delay at fast than capture does, where D is sampled, and each delay cell
# on the pad path costs func setup about 2.4 times its fast delay at slow. Pads 0 to 7 keep their hold check
# in shift on the scan-in branch; the other pixel pads reach only their input registers, so they keep it here.
set_false_path -hold -to [get_pins {u_core.u_pix_if.data_pad\[0\]_reg/D u_core.u_pix_if.data_pad\[1\]_reg/D u_core.u_pix_if.data_pad\[2\]_reg/D u_core.u_pix_if.data_pad\[3\]_reg/D
  u_core.u_pix_if.data_pad\[4\]_reg/D u_core.u_pix_if.data_pad\[5\]_reg/D u_core.u_pix_if.data_pad\[6\]_reg/D u_core.u_pix_if.data_pad\[7\]_reg/D}]

source constraints/ports_test.sdc
source constraints/derate.sdc
