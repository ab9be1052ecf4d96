set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(SPEF_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
