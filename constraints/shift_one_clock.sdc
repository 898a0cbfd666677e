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

source constraints/ports_test.sdc
source constraints/derate.sdc
