source flow/setup.tcl
read_db $::env(EXTRACT_DB)

# parasitics of the drawn wires, in a session of their own
# Extraction rewrites the wires it reads, which the router then refuses (DRT-1010), so the database is
# not written back.
extract_corners $::env(EXTRACT_PREFIX)
