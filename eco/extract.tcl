read_db $::env(ECO_DB_IN)

# the database is not written again, because extraction drops the router's patches from the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
