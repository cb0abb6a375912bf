source [file join [file dirname [info script]] config.tcl]
set flow_dir [file dirname [file normalize [info script]]]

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

# CONSTRAINTS
# From the clock tree on, each mode is read once for every corner, into a mode of its own with
# one scene of the same name (func_slow, func_fast and so on), so that each corner can have
# port budgets of its own.
if {[info exists ::env(FLOW_TREE_BUILT)]} { set ::clock_tree_built 1 }
set scene_corners {}
set scene_modes {}
if {[llength $flow_corners]} {
    foreach mode $::env(FLOW_MODES) {
        foreach corner $flow_corners {
            dict set scene_corners ${mode}_$corner $corner
            dict set scene_modes ${mode}_$corner $mode
        }
    }
    dict for {scene mode} $scene_modes { read_sdc -mode $scene $::env(FLOW_SDC_$mode) }
    dict for {scene corner} $scene_corners { define_scene $scene -mode $scene -liberty $::env(FLOW_LIBERTY_$corner) }
} else {
    read_sdc $::env(FLOW_SDC)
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

# PORT BUDGETS
# After the tree the budgets count from the register whose clock arrives nearest the mean, and
# the constraints look for it at every corner of the session together. Sign-off times one
# corner a session, so each mode and corner is read in a short session of its own on a copy of
# the layout, with the same wires, and the budgets that it writes are read back into its mode.
#
# The router's timer takes an output's reference register as a capturing clock: its late
# arrival for hold and its early one for setup, with credit for the clock path that it shares
# with the launching register. OpenSTA, which sign-off runs, takes the early arrival for hold
# and the late one for setup, with no such credit. On release 1.2 the flow read the hold of
# sym_i[4] 29 ps worse than sign-off for this reason. Output budgets are therefore written
# against the clock edge, with the reference register's arrival at that corner taken into the
# delay as OpenSTA takes it.
proc write_flow_budgets {resolved file} {
    set in [open $resolved]
    set lines {}
    set cleared {}
    while {[gets $in line] >= 0} {
        if {[regexp {^set_(input|output)_delay \S+ (-clock \S+ \S+) .*(\[get_ports \S+)$} $line -> side clock port]} {
            lappend cleared "unset_${side}_delay $clock $port"
        }
        if {[string match "set_output_delay *-reference_pin*" $line]} {
            set words {^set_output_delay (\S+) (-clock \S+ \S+) -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \S+)$}
            if {![regexp $words $line -> delay clock side reference port]} { error "port budgets: cannot rewrite $line" }
            set pins [get_pins $reference]
            if {[llength $pins] != 1} { error "port budgets: reference $reference matches [llength $pins] pins" }
            set arrival [get_property $pins arrival_${side}_rise]
            set line "set_output_delay [format %.6f [expr {$delay - $arrival}]] $clock -$side -add_delay $port"
        }
        lappend lines $line
    }
    close $in
    set out [open $file w]
    puts $out [join [concat [lsort -unique $cleared] $lines] \n]
    close $out
}

# Parasitics are placement estimates, or with stem the SPEF files ${stem}_CORNER.spef.
proc read_constraints {{stem ""}} {
    if {![llength $::flow_corners]} {
        read_sdc $::env(FLOW_SDC)
        return
    }
    set work [file rootname $::env(FLOW_DB_OUT)]_budgets
    file mkdir $work
    write_db $work/layout.odb
    set runs {}
    dict for {scene mode} $::scene_modes {
        set corner [dict get $::scene_corners $scene]
        set script [open $work/$scene.tcl w]
        puts $script [list array set ::env [list FLOW_CORNERS $corner FLOW_MODES $mode FLOW_DB_IN $work/layout.odb]]
        puts $script [list array unset ::env FLOW_TREE_BUILT]
        puts $script [list source [file join $::flow_dir setup.tcl]]
        if {$stem eq ""} {
            puts $script "estimate_parasitics -placement"
        } else {
            puts $script [list read_spef -corner $scene ${stem}_$corner.spef]
        }
        puts $script "set ::clock_tree_built 1"
        puts $script [list read_sdc -mode $scene $::env(FLOW_SDC_$mode)]
        puts $script [list write_sdc -mode $scene -digits 6 $work/$scene.sdc]
        puts $script [list write_flow_budgets $work/$scene.sdc $work/${scene}_flow.sdc]
        close $script
        set command [list [info nameofexecutable] -exit -no_splash -threads 1 -log $work/$scene.log $work/$scene.tcl]
        lappend runs $scene [open |[concat $command [list 2>@1]] r]
    }
    foreach {scene run} $runs {
        read $run
        if {[catch {close $run}]} { error "port budgets: the session for $scene failed, see $work/$scene.log" }
    }
    file delete $work/layout.odb
    dict for {scene mode} $::scene_modes { read_sdc -mode $scene $work/${scene}_flow.sdc }
}

# EXTRACTED WIRES
# Each scene reads a copy of the nominal SPEF whose capacitance unit carries its corner's scale,
# written beside it as ${stem}_CORNER.spef.
proc scale_parasitics {nominal} {
    set stem [file rootname $nominal]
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
    return $stem
}

# OpenROAD's own extractor, which sign-off runs, extracts the routed block: the place-and-route
# tool's extraction of the same layout reads about 4% more capacitance on the median net and 6%
# more on clock nets, which cost up to 0.1 ns of setup slack against sign-off. It reads the LEF
# afresh, so vias keep the LEF's resistance. The nominal result is kept for the checks that read
# it.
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

    # The port budgets count from clock arrivals on the wires in place when they are read, so
    # they are read again on these.
    scale_parasitics $nominal
    dict for {scene corner} $::scene_corners { read_spef -corner $scene ${stem}_$corner.spef }
    read_constraints $stem
    dict for {scene corner} $::scene_corners { read_spef -corner $scene ${stem}_$corner.spef }
}
