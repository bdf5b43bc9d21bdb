read_db $env(IN)

# PARASITICS
# One corner's rules from the kit, given by the caller.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(RULES)
write_spef $env(SPEF)
