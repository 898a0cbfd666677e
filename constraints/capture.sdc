source constraints/clocks_test.sdc

# Capture holds test_mode high, so the pixel and spi domains run on the aligned groups.
set_case_analysis 1 [get_ports test_mode]
# Capture holds scan_en low, so the four groups are aligned as in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The tester holds spi_cs_n high through shift and capture. With test_mode high the spi_slave reset follows
# rst_n alone, but the gate that ORs spi_cs_n into it reconverges with rst_n, so timing would see a removal
# path from spi_cs_n that the logic cannot take.
set_case_analysis 1 [get_ports spi_cs_n]

source constraints/ports_test.sdc
source constraints/derate.sdc

source constraints/scan_in_branch.sdc
