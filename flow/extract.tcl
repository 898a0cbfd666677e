source flow/setup.tcl
read_db $::env(EXTRACT_DB)

# parasitics of the drawn wires, in a session of their own
# Extraction rewrites the wires it reads, which the router then refuses (DRT-1010), so the database is
# not written back. The kit has no OpenRCX rules, so the flow platform's typical rules are read in place.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
