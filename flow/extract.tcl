read_db $::env(DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
