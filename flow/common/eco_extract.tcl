read_db $::env(ECO_SOURCE_DIR)/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_routed.spef
