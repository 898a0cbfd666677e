source constraints/clocks_test.sdc

# Capture holds test_mode high, so the pixel and spi domains run on the aligned groups.
set_case_analysis 1 [get_ports test_mode]
# Capture holds scan_en low, so the four groups are aligned as in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports_test.sdc
source constraints/derate.sdc

source constraints/scan_in_branch.sdc
