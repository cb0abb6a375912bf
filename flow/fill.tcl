source [file join [file dirname [info script]] setup.tcl]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(FLOW_DB_OUT)
