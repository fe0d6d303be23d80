# Parasitics of a routed database, in a session of its own: extraction
# drops the router's patches from the wires, and a later route would fail
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
