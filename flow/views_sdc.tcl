source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINTS
# One file a mode, which the chip times at every corner, so each budget counts from the register
# nearest the mean clock arrival at the slow and fast corners together, on the routed block's
# extracted wires. The timer writes the register's name, so the files need no helper script.
set stem [scale_parasitics [file rootname $::env(FLOW_DB_IN)].spef]
dict for {scene corner} $scene_corners { read_spef -corner $scene ${stem}_$corner.spef }
foreach mode $::env(FLOW_MODES) {
    read_sdc -mode ${mode}_slow $::env(FLOW_SDC_$mode)
    write_sdc -mode ${mode}_slow $::env(FLOW_VIEWS_DIR)/$::env(FLOW_TOP)_$mode.sdc
}
