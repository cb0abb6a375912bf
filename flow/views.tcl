source [file join [file dirname [info script]] setup.tcl]
set views $::env(FLOW_VIEWS_DIR)
set corner $::env(FLOW_VIEW_CORNER)
set model [expr {[info exists ::env(FLOW_VIEW_MODEL)] ? $::env(FLOW_VIEW_MODEL) : "$views/$::env(FLOW_TOP)_$corner.lib"}]

# TIMING VIEW
# One corner a session: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the chip level. A cell found in two libraries means
# a second corner, so the session stops before it writes anything.
set owners {}
foreach library [get_libs *] {
    foreach cell [get_lib_cells -quiet [get_name $library]/*] { dict lappend owners [get_name $cell] [get_name $library] }
}
set shared [dict filter $owners script {cell libraries} { expr {[llength $libraries] > 1} }]
if {[dict size $shared]} {
    set cell [lindex [dict keys $shared] 0]
    error "the $corner view's session holds [dict size $shared] cells in more than one library, $cell in [join [dict get $shared $cell] { and }]"
}
read_spef $::env(FLOW_SPEF)
write_timing_model -library_name $::env(FLOW_VIEW_LIBRARY) -cell_name $::env(FLOW_TOP) $model

# ABSTRACT
if {[info exists ::env(FLOW_WRITE_LEF)]} { write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP).lef }

# CLOCK-TO-OUTPUT SWEEP
# The writer keeps a few load points of the driving cell's index in each clock-to-output table
# (up to 156 fF apart) and has no option for more, so the flat block is swept here in 1 fF
# steps up to the largest indexed load, at clock transitions every 25 ps up to 0.5 ns and at
# the writer's own, without derates as the tables are written. A script then rebuilds
# each output's tables on a finer index from the sweep.
if {[info exists ::env(FLOW_VIEW_SWEEP)]} {
    set in [open $model]
    set text [read $in]
    close $in
    set slews {}
    foreach {-> index} [regexp -all -inline {variable_1 : input_net_transition;\s*variable_2 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} $text] {
        lappend slews {*}[split $index ,]
    }
    if {![llength $slews]} { error "no clock-to-output template in $model" }
    set largest [tcl::mathfunc::max {*}[lmap {-> value} [regexp -all -inline {max_capacitance : ([\d.]+);} $text] { set value }]]
    set swept $slews
    for {set step 0} {$step <= 20} {incr step} { lappend swept [expr {0.025 * $step}] }
    set swept [lsort -unique -real $swept]

    unset_timing_derate
    set clock [get_ports [get_full_name [get_property -object_type clock [lindex [all_clocks] 0] sources]]]
    set outputs [all_outputs]
    set out [open $::env(FLOW_VIEW_SWEEP) w]
    foreach slew $swept {
        set_input_transition $slew $clock
        for {set step 0} {$step <= round(1000 * $largest)} {incr step} {
            set load [expr {$step / 1000.0}]
            set_load -pin_load $load $outputs
            foreach port $outputs {
                set arrivals [lmap key {max_rise max_fall min_rise min_fall} { get_property $port arrival_$key }]
                puts $out [join [list $slew $load [get_full_name $port] {*}$arrivals] \t]
            }
        }
    }
    close $out
}
