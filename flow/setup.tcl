source [file join [file dirname [info script]] config.tcl]

# LIBRARIES
# Stages after placement read every corner and time both modes at once, so that repairs at
# the slow corner do not break hold at the fast one, and shift paths get their hold repair.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {}}]
if {[llength $flow_corners]} {
    foreach corner $flow_corners { foreach lib $::env(FLOW_LIBERTY_$corner) { read_liberty $lib } }
} else {
    foreach lib $::env(FLOW_LIBERTY) { read_liberty $lib }
}

# DESIGN
if {[info exists ::env(FLOW_DB_IN)]} {
    read_db $::env(FLOW_DB_IN)
} else {
    read_lef $::env(FLOW_TECH_LEF)
    read_lef $::env(FLOW_CELL_LEF)
    foreach lib $::env(FLOW_MACRO_LEFS) { read_lef $lib }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}

# CONSTRAINTS AND WIRES
# The constraint files are read again once the tree is built, because the port budgets then
# count from the mean clock arrival at the registers.
proc read_constraints {} {
    if {[llength $::flow_corners]} {
        foreach mode $::env(FLOW_MODES) { read_sdc -mode $mode $::env(FLOW_SDC_$mode) }
    } else {
        read_sdc $::env(FLOW_SDC)
    }
}
if {[info exists ::env(FLOW_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_constraints
if {[llength $flow_corners]} {
    foreach mode $::env(FLOW_MODES) {
        foreach corner $flow_corners { define_scene ${mode}_$corner -mode $mode -liberty $::env(FLOW_LIBERTY_$corner) }
    }
}
source [file join $::env(FLOW_PLATFORM) setRC.tcl]
set block [ord::get_db_block]
if {[llength [$block getTrackGrids]]} { set_routing_layers -signal $min_route_layer-$max_route_layer }

# MACROS
proc find_macro {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# TIMING SUMMARY
# One line a scene: worst setup and hold slack and total negative setup slack, in ns.
proc report_scenes {file} {
    set out [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $out [format "%-12s setup %7.3f  tns %9.3f  hold %7.3f" $name \
            [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }
    close $out
}
