source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINTS
# Both modes at the slow and fast corners, as the final stage reads them. The timer writes
# each port budget with its reference register named, so the files need no helper script.
foreach mode $::env(FLOW_MODES) { write_sdc -mode $mode $::env(FLOW_VIEWS_DIR)/$::env(FLOW_TOP)_$mode.sdc }
