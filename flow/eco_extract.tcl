# Parasitics of a routed design, extracted in a session of their own for the
# repair stage (flow/eco.tcl), whose own database keeps its wires
read_db $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/input.spef
