# ------------------------------------------------------------------
# eco_extract.tcl
# SPEF of a routed database for the ECO stage
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory,
# so it runs in a session of its own and the ECO reads its SPEF.
read_db $::env(ECO_DATABASE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
