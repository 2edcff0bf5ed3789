set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_DIR)

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
read_db $out/$::env(ECO_IN).odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(ECO_IN).spef
