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
set scene_corners {}
if {[llength $flow_corners]} {
    foreach mode $::env(FLOW_MODES) {
        foreach corner $flow_corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::env(FLOW_LIBERTY_$corner)
            dict set scene_corners ${mode}_$corner $corner
        }
    }
} else {
    dict set scene_corners [[lindex [sta::scenes] 0] name] slow
}

# WIRE VALUES
# Sign-off extracts the routed block once and times the slow corner with every capacitance 12%
# higher and the fast corner with every one 12% lower, so each scene scales its wires the same
# way, estimated or extracted. The platform's values are set for each scene alone, because set
# without a scene they also overwrite the via resistances of the technology with a tenth of the
# LEF's.
set corner_cap_scale {slow 1.12 fast 0.88}
namespace eval scene_wires {
    variable scene
    variable scale
    proc scaled {words} {
        variable scene
        variable scale
        set at [lsearch -exact $words -capacitance]
        if {$at >= 0} { lset words $at+1 [expr {[lindex $words $at+1] * $scale}] }
        return [concat $words -corner $scene]
    }
    proc set_layer_rc {args} { ::set_layer_rc {*}[scaled $args] }
    proc set_wire_rc {args} { ::set_wire_rc {*}[scaled $args] }
}
dict for {scene corner} $scene_corners {
    set scene_wires::scene $scene
    set scene_wires::scale [dict get $corner_cap_scale $corner]
    namespace eval scene_wires { source [file join $::env(FLOW_PLATFORM) setRC.tcl] }
}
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

# EXTRACTED WIRES
# OpenROAD's own extractor, which sign-off runs, extracts the routed block: the place-and-route
# tool's extraction of the same layout reads about 4% more capacitance on the median net and 6%
# more on clock nets, which cost up to 0.1 ns of setup slack against sign-off. It reads the LEF
# afresh, so vias keep the LEF's resistance. The nominal result is kept for the checks that read
# it, and each scene reads a copy whose capacitance unit carries its corner's scale.
proc extract_scene_parasitics {rules nominal} {
    set stem [file rootname $nominal]
    write_def ${stem}_extract.def
    set script [open ${stem}_extract.tcl w]
    foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] { puts $script [list read_lef $lef] }
    puts $script [list read_def ${stem}_extract.def]
    puts $script "define_process_corner -ext_model_index 0 nominal"
    puts $script [list extract_parasitics -ext_model_file $rules]
    puts $script [list write_spef $nominal]
    close $script
    exec openroad -exit -no_splash -threads 1 -log ${stem}_extract.log ${stem}_extract.tcl
    file delete ${stem}_extract.def

    foreach corner [lsort -unique [dict values $::scene_corners]] {
        set in [open $nominal]
        set out [open ${stem}_$corner.spef w]
        while {[gets $in line] >= 0 && ![string match {[*]C_UNIT *} $line]} { puts $out $line }
        if {[eof $in]} { error "$nominal has no *C_UNIT line" }
        lassign $line key value unit
        puts $out "$key [expr {$value * [dict get $::corner_cap_scale $corner]}] $unit"
        fcopy $in $out
        close $in
        close $out
    }
    # The port budgets count from the mean clock arrival, which the constraints take from the
    # wires in place when they are read, so they are read again on these.
    dict for {scene corner} $::scene_corners { read_spef -corner $scene ${stem}_$corner.spef }
    read_constraints
    dict for {scene corner} $::scene_corners { read_spef -corner $scene ${stem}_$corner.spef }
}
