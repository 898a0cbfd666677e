source constraints/clocks_test.sdc

# Shifting holds test_mode high, so the pixel domain runs on G1, its input registers and the spi domain on G0.
set_case_analysis 1 [get_ports test_mode]
# Shifting holds scan_en high, so group k takes the core clock after k steps of the delay line.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high while shifting, as an asynchronous reset would corrupt the chains.
set_case_analysis 1 [get_ports rst_n]

source constraints/ports_test.sdc
source constraints/derate.sdc
