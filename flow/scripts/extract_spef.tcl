# ==========================================================================
# extract_spef.tcl  Parasitics of a routed database, in a session of its own
# ==========================================================================
# Run by eco_extract (eco_extract.tcl) as a separate openroad process:
# reads EXTRACT_ODB, extracts with RCX_RULES and writes EXTRACT_SPEF.
# extract_parasitics rewrites the wires of the database that it reads
# (2,427,070 wire entries of the routed partition became 461,259), so a
# routing session must not extract its own design and then write it.

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
