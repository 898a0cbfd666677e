source constraints/clocks_func.sdc

# Memory BIST runs in functional mode, so test_mode is held low.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST runs in functional mode, so scan_en is held low and the groups are aligned.
set_case_analysis 0 [get_ports scan_en]
# The BIST enable register is held set, so every macro takes its BIST port.
set_case_analysis 1 [get_pins u_core.u_mbist.bist_en_reg/Q]

source constraints/ports_func.sdc
source constraints/derate.sdc

source constraints/scan_in_branch.sdc
