source [file join [file dirname [info script]] setup.tcl]
set views $::env(FLOW_VIEWS_DIR)
set corner $::env(FLOW_VIEW_CORNER)

# TIMING VIEW
# One corner a session: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
read_spef $::env(FLOW_SPEF)
write_timing_model -library_name $::env(FLOW_VIEW_LIBRARY) -cell_name $::env(FLOW_TOP) $views/$::env(FLOW_TOP)_$corner.lib

# ABSTRACT
if {[info exists ::env(FLOW_WRITE_LEF)]} { write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP).lef }
