# Extracted wires of a routed database, for flat timing

read_db $::env(IN_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
