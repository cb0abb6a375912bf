source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $block $scan_cell_map $scan_chains $sync_first_stage

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# DESIGN REPAIR
# Every switching port gets a buffer at its pin. scan_en is held by case analysis, which
# buffer_ports passes over, and gets its tree from the fan-out repair.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# A light setup repair at the slow corner mends the few long wires that the placer leaves
# between a cone and its register, so that the clock tree starts from a placement that meets.
repair_timing -setup -setup_margin 0.05

write_db $::env(FLOW_DB_OUT)
