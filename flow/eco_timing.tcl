source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
set reports $::env(FLOW_REPORTS)
set dbu [$block getDbUnitsPerMicron]
proc plain {name} { string map {\\ {}} $name }
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc centre_of_inst {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# SIGN-OFF PARASITICS
# One extraction, timed with the corner scales of sign-off.
extract_scene_parasitics $::env(FLOW_RC_RULES) $::env(FLOW_SPEF_OUT)
report_scenes $reports/eco_timing_before.txt

# NETS OF THE ECO
set touched [dict create]
set file [open $::env(FLOW_ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco timing: no net $name" }
    dict set touched [plain [$net getName]] 1
}
close $file

# FREE SPARES
proc free_spares {kinds} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match $::spare_cells_pattern [plain [$inst getName]]]} continue
        if {[[$inst getMaster] getName] ni $kinds} continue
        set output [cell_output $inst]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [net_loads $net]]} continue
        lappend found $inst
    }
    return $found
}
proc nearest {insts point} {
    if {![llength $insts]} { return NULL }
    lindex [lsort -integer -index 0 [lmap inst $insts { list [distance [centre_of_inst $inst] $point] $inst }]] 0 1
}

# A spare buffer or delay cell goes between a net and some of its loads. Its input leaves its
# tie net, and its output drives a new net.
set inserted 0
proc insert_spare {spare net iterms} {
    set name eco_repair_[incr ::inserted]
    set output [odb::dbNet_create $::block $name]
    $spare setDoNotTouch 0
    set input [cell_input $spare]
    set tie [$input getNet]
    if {$tie ne "NULL"} { $tie setDoNotTouch 0; $input disconnect; $tie setDoNotTouch 1 }
    $input connect $net
    [cell_output $spare] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    $spare setDoNotTouch 1
    foreach changed [list $net $output] { dict set ::touched [plain [$changed getName]] 1 }
    if {$tie ne "NULL"} { dict set ::touched [plain [$tie getName]] 1 }
    return $output
}
proc iterm_of_pin {pin} {
    set name [get_full_name $pin]
    set at [string last / $name]
    set inst [$::block findInst [string range $name 0 $at-1]]
    if {$inst eq "NULL"} { return NULL }
    $inst findITerm [string range $name $at+1 end]
}
proc failing_ends {delay scenes} {
    find_timing_paths -path_delay $delay -scenes $scenes -group_path_count $::eco_repair_paths \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0 -sort_by_slack
}
proc scenes_of {corner} { lmap scene [sta::scenes] { if {[string match *_$corner [$scene name]]} { $scene name } else continue } }
proc route_nets {names} {
    global_route -start_incremental
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports/eco_timing_drc.rpt -bottom_routing_layer $::min_route_layer \
        -top_routing_layer $::max_route_layer
}

# REPAIR
# Only on the ECO's own nets. Hold: a spare delay cell ahead of the failing pin, nearest to it.
# Setup: on the path's longest ECO net, a spare buffer nearest the driver takes the loads of
# the far half. Each round routes the changed nets again and extracts anew.
set repairs {}
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    set changed {}
    foreach end [failing_ends min [scenes_of fast]] {
        set iterm [iterm_of_pin [[$end vertex] pin]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $touched [plain [$net getName]]] || $net in $changed} continue
        set spare [nearest [free_spares $eco_delay_cells] [centre_of_inst [$iterm getInst]]]
        if {$spare eq "NULL"} { puts "eco timing: no free spare delay cell"; break }
        insert_spare $spare $net [list $iterm]
        lappend changed $net
        lappend repairs "hold [format %.3f [$end slack]] at [get_full_name [[$end vertex] pin]]: [plain [$spare getName]]"
    }
    foreach end [failing_ends max [scenes_of slow]] {
        set longest {}
        foreach pin [[$end path] pins] {
            set iterm [iterm_of_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $touched [plain [$net getName]]] || $net in $changed} continue
            set from [centre_of_inst [$iterm getInst]]
            set reach 0
            foreach load [net_loads $net] { set reach [expr {max($reach, [distance $from [centre_of_inst [$load getInst]]])}] }
            if {![llength $longest] || $reach > [lindex $longest 0]} { set longest [list $reach $net $from] }
        }
        if {![llength $longest]} continue
        lassign $longest reach net from
        set far [lmap load [net_loads $net] { if {[distance $from [centre_of_inst [$load getInst]]] * 2 >= $reach} { set load } else continue }]
        set spare [nearest [free_spares $eco_buffer_cells] $from]
        if {$spare eq "NULL"} { puts "eco timing: no free spare buffer"; break }
        insert_spare $spare $net $far
        lappend changed $net
        lappend repairs "setup [format %.3f [$end slack]] at [get_full_name [[$end vertex] pin]]: [plain [$spare getName]] on [plain [$net getName]]"
    }
    if {![llength $changed]} break
    puts "eco timing: round $round, [llength $changed] nets repaired"
    route_nets [dict keys $touched]
    extract_scene_parasitics $::env(FLOW_RC_RULES) $::env(FLOW_SPEF_OUT)
}

# RESULT
# The revision stops here if it misses timing at a sign-off corner, with its worst paths.
report_scenes $reports/eco_timing_after.txt
report_checks -path_delay max -scenes [scenes_of slow] -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/eco_timing_setup.txt
report_checks -path_delay min -scenes [scenes_of fast] -group_path_count 10 -format full_clock_expanded \
    > $reports/eco_timing_hold.txt
set out [open $reports/eco_timing.txt w]
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out [format "%-12s setup %7.3f  hold %7.3f" $name [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
puts $out "spares_inserted $inserted"
foreach line $repairs { puts $out "repair $line" }
close $out
set worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::worst_slack -max -scene [$scene name] }]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::worst_slack -min -scene [$scene name] }]]
if {$worst_setup < 0 || $worst_hold < 0} {
    error "eco timing: the revision misses timing (setup $worst_setup, hold $worst_hold ns); paths in $reports/eco_timing_setup.txt and eco_timing_hold.txt"
}
write_db $::env(FLOW_DB_OUT)
