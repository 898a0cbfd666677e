source constraints/clocks_func.sdc

# Functional operation holds test_mode low, so the pixel and spi clocks come from their own pads.
set_case_analysis 0 [get_ports test_mode]
# Functional operation holds scan_en low, so the four groups take the core clock without delay.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports_func.sdc
source constraints/derate.sdc

source constraints/scan_in_branch.sdc
