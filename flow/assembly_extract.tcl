# NOMINAL EXTRACTION
# The chip's own wires only: each block is its abstract, as in the layout session.
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(ASSEMBLY_BLOCK_LEF)
read_def $::env(ASSEMBLY_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_RC_RULES)
write_spef $::env(ASSEMBLY_SPEF)
