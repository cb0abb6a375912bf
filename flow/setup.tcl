source [file join [file dirname [info script]] config.tcl]

# LIBRARIES
foreach lib $::env(FLOW_LIBERTY) { read_liberty $lib }

# DESIGN
if {[info exists ::env(FLOW_DB_IN)]} {
    read_db $::env(FLOW_DB_IN)
} else {
    read_lef $::env(FLOW_TECH_LEF)
    read_lef $::env(FLOW_CELL_LEF)
    foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}

# CONSTRAINTS AND WIRES
read_sdc $::env(FLOW_SDC)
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
