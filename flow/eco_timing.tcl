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
file delete {*}[glob -nocomplain $reports/eco_timing_*round*.txt]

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
# A spare whose output drives nothing, or a gate that the ECO left dead: its output open and
# every input on a tie net. Dead buffers stand where the base's own repair put them, along the
# routes of the nets that the patch replaced.
proc is_tied_off {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} return 0
        set driver NULL
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni [list $::tie_low_cell $::tie_high_cell]} { return 0 }
    }
    return 1
}
proc free_spares {kinds} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $kinds} continue
        set output [cell_output $inst]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [net_loads $net]] || [llength [$net getBTerms]])} continue
        if {![string match $::spare_cells_pattern [plain [$inst getName]]] && ![is_tied_off $inst]} continue
        lappend found $inst
    }
    return $found
}
proc nearest {insts point} {
    if {![llength $insts]} { return NULL }
    lindex [lsort -integer -index 0 [lmap inst $insts { list [distance [centre_of_inst $inst] $point] $inst }]] 0 1
}

# A spare buffer or delay cell goes between a net and some of its loads. Its input leaves its
# tie net, and its output drives a new net. Spares, ties and their nets are dont_touch in the
# base, so the flags are lifted for the edit and set again.
set inserted 0
proc with_flags_lifted {objects script} {
    set held [lmap object $objects { if {[$object isDoNotTouch]} { $object setDoNotTouch 0; set object } else continue }]
    uplevel 1 $script
    foreach object $held { $object setDoNotTouch 1 }
}
proc insert_spare {spare net iterms} {
    set name eco_repair_[incr ::inserted]
    set output [odb::dbNet_create $::block $name]
    set input [cell_input $spare]
    set tie [$input getNet]
    set objects [concat [list $spare $net] [lmap iterm $iterms { $iterm getInst }] [expr {$tie eq "NULL" ? {} : [list $tie]}]]
    with_flags_lifted [lsort -unique $objects] {
        if {$tie ne "NULL"} { $input disconnect }
        $input connect $net
        [cell_output $spare] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
    }
    foreach changed [list $net $output] { dict set ::touched [plain [$changed getName]] 1 }
    if {$tie ne "NULL"} { dict set ::touched [plain [$tie getName]] 1 }
    lappend ::edits [list $spare $net $output $iterms [list [list $input $tie]]]
    return $output
}

# A round that makes the worst setup slack worse is taken back: the loads return to their net,
# and the spare's inputs to their tie nets.
proc undo_edits {edits} {
    foreach edit [lreverse $edits] {
        lassign $edit spare net output iterms inputs
        set objects [concat [list $spare $net] [lmap iterm $iterms { $iterm getInst }] [lmap item $inputs { lindex $item 1 }]]
        with_flags_lifted [lsort -unique [lmap object $objects { if {$object eq "NULL"} continue else { set object } }]] {
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            foreach item $inputs {
                lassign $item iterm tie
                $iterm disconnect
                if {$tie ne "NULL"} { $iterm connect $tie }
            }
            [cell_output $spare] disconnect
        }
        odb::dbNet_destroy $output
    }
}
# Cloning: the loads are split in two by place, and the half farther from the driver goes to
# the nearest free spare of the same cell, whose inputs join the driver's input nets.
proc clone_for {driver loads} {
    set master [[$driver getMaster] getName]
    if {![string match $::spare_cells_pattern [plain [$driver getName]]] || [[$driver getMaster] isSequential]} { return "" }
    set points [lmap load $loads { list {*}[centre_of_inst [$load getInst]] $load }]
    set groups [split_points $points [expr {([llength $points] + 1) / 2}]]
    if {[llength $groups] < 2} { return "" }
    set from [centre_of_inst $driver]
    set far {}
    foreach group $groups {
        set centre [centre_of $group]
        if {![llength $far] || [distance $centre $from] > [lindex $far 0]} { set far [list [distance $centre $from] $centre $group] }
    }
    lassign $far gap centre group
    set spare [nearest [free_spares [list $master]] $centre]
    if {$spare eq "NULL" || [distance [centre_of_inst $spare] $centre] > $::buffer_reach} { return "" }
    list $spare [lmap point $group { lindex $point 2 }]
}
proc clone_gate {spare driver net iterms} {
    set name eco_repair_[incr ::inserted]
    set output [odb::dbNet_create $::block $name]
    set ties {}
    set inputs {}
    foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend inputs [list $iterm [$iterm getNet]]
        if {[$iterm getNet] ne "NULL"} { lappend ties [$iterm getNet] }
    }
    set objects [concat [list $spare $net] $ties [lmap iterm $iterms { $iterm getInst }]]
    with_flags_lifted [lsort -unique $objects] {
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set source [[$driver findITerm $pin] getNet]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            if {$source ne "NULL"} {
                with_flags_lifted [list $source] { $iterm connect $source }
                dict set ::touched [plain [$source getName]] 1
            }
        }
        [cell_output $spare] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
    }
    foreach changed [concat [list $net $output] $ties] { dict set ::touched [plain [$changed getName]] 1 }
    lappend ::edits [list $spare $net $output $iterms $inputs]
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

# Hold: a spare delay cell ahead of each failing pin, nearest to it, once a pin.
proc repair_hold {} {
    foreach end [failing_ends min [scenes_of fast]] {
        set iterm [iterm_of_pin [[$end vertex] pin]]
        if {$iterm eq "NULL" || $iterm in $::delayed} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $::touched [plain [$net getName]]] || $net in $::changed} continue
        lappend ::delayed $iterm
        set spare [nearest [free_spares $::eco_delay_cells] [centre_of_inst [$iterm getInst]]]
        if {$spare eq "NULL"} { puts "eco timing: no free spare delay cell"; break }
        insert_spare $spare $net [list $iterm]
        lappend ::changed $net
        lappend ::repairs "hold [format %.3f [expr {[$end slack] * 1e9}]] at [get_full_name [[$end vertex] pin]]: [plain [$spare getName]]"
        lappend ::taken [list $spare "hold at [get_full_name [[$end vertex] pin]]"]
    }
}

# REPAIR
# Only on the ECO's own nets. Hold: a spare delay cell ahead of the failing pin, nearest to it.
# Setup: on each failing path, the slowest stage that an ECO net drives, its driver's delay and
# its wire's together, gets the spare buffer near the driver that scores best, and that buffer
# takes over all its loads. Each round routes the changed nets again and extracts anew.
# A round that makes the worst setup slack worse is taken back and its nets are not tried again.
set repairs {}
set taken {}
set repaired [dict create]
set delayed {}
set buffer_reach [expr {round($eco_buffer_reach * $dbu)}]
set worst [sta::worst_slack -max]

# The pins of a path from its start, each with its latest arrival.
proc path_steps {path} {
    lmap pin [lreverse [$path pins]] { list $pin [get_property $pin arrival_max] }
}
proc slowest_stage {path} {
    set steps [path_steps $path]
    set best {}
    for {set index 1} {$index < [llength $steps] - 1} {incr index} {
        set iterm [iterm_of_pin [lindex $steps $index 0]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $::touched [plain [$net getName]]] || [dict exists $::repaired [plain [$net getName]]]} continue
        set delay [expr {[lindex $steps $index+1 1] - [lindex $steps $index-1 1]}]
        if {![llength $best] || $delay > [lindex $best 0]} { set best [list $delay $net [$iterm getInst]] }
    }
    return $best
}
# The free spare buffer within the reach of a driver that scores best, its distance plus the
# allowance of its kind, so that a stronger kind a little farther off wins over a weak one.
# For an edge or load over its limit the buffer must also stand no farther from the loads'
# centre than the driver does, since one behind the driver leaves the long wire as it was.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} { return [centre_of_inst [$iterm getInst]] }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc strong_spare {from loads reach ahead} {
    set centre [centre_of [lmap iterm $loads { pin_point $iterm }]]
    set behind [expr {[distance $from $centre] + $::eco_buffer_behind * $::dbu}]
    set best {}
    foreach cell $::eco_buffer_cells {
        set allowance [expr {[dict get $::eco_buffer_allowance $cell] * $::dbu}]
        foreach inst [free_spares [list $cell]] {
            set place [centre_of_inst $inst]
            set out [distance $place $from]
            if {$out > $reach || ($ahead && [distance $place $centre] > $behind)} continue
            set score [expr {$out + $allowance}]
            if {![llength $best] || $score < [lindex $best 0]} { set best [list $score $inst] }
        }
    }
    expr {[llength $best] ? [lindex $best 1] : "NULL"}
}
proc refresh {} {
    route_nets [dict keys $::touched]
    extract_scene_parasitics $::env(FLOW_RC_RULES) $::env(FLOW_SPEF_OUT)
}
proc setup_rounds {label} {
    for {set round 1} {$round <= $::eco_repair_rounds} {incr round} {
        set ::changed {}
        set ::edits {}
        set repairs_before $::repairs
        set taken_before $::taken
        repair_hold
        foreach end [failing_ends max [scenes_of slow]] {
            set stage [slowest_stage [$end path]]
            if {![llength $stage]} continue
            lassign $stage delay net driver
            if {$delay < $::eco_stage_min} continue
            dict set ::repaired [plain [$net getName]] 1
            set loads [net_loads $net]
            set from [centre_of_inst $driver]
            set slack [format %.3f [expr {[$end slack] * 1e9}]]
            set at [get_full_name [[$end vertex] pin]]
            set spare [strong_spare $from $loads [expr {$::eco_buffer_far_reach * $::dbu}] 0]
            # Without a spare buffer within reach, a free spare of the driver's own cell near
            # the farther half of the loads takes that half, as a clone on the same inputs.
            if {$spare eq "NULL"} {
                set clone [clone_for $driver $loads]
                if {$clone eq ""} continue
                lassign $clone spare half
                set output [clone_gate $spare $driver $net $half]
                dict set ::repaired [plain [$output getName]] 1
                lappend ::changed $net
                lappend ::repairs "setup $slack at $at: [plain [$spare getName]] clones [plain [$driver getName]] for [llength $half] of its [llength $loads] loads"
                lappend ::taken [list $spare "setup on [plain [$net getName]], a clone of [plain [$driver getName]]"]
                continue
            }
            set output [insert_spare $spare $net $loads]
            dict set ::repaired [plain [$output getName]] 1
            lappend ::changed $net
            lappend ::repairs "setup $slack at $at: [plain [$spare getName]] drives the [llength $loads] loads of [plain [$net getName]], a stage of [format %.3f $delay] ns"
            lappend ::taken [list $spare "setup on [plain [$net getName]]"]
        }
        if {![llength $::changed]} break
        puts "eco timing: $label round $round, [llength $::changed] nets repaired"
        refresh
        report_scenes $::reports/eco_timing_${label}_round$round.txt
        set now [sta::worst_slack -max]
        puts "eco timing: $label round $round, worst setup [format %.3f $now] ns"
        if {$now <= $::worst} {
            puts "eco timing: $label round $round taken back"
            undo_edits $::edits
            set ::repairs $repairs_before
            set ::taken $taken_before
            refresh
            continue
        }
        set ::worst $now
    }
}
setup_rounds setup

# ELECTRICAL
# A net of the ECO whose edges or load pass a limit hands its far loads, or else all its loads,
# to the free spare buffer that scores best, on the side of the driver towards those loads.
# Mapped gates are of the smallest size and some of their nets cross the pilot ring channel.
# Each net is buffered once, since a second buffer on the same wire only moves the edge: a
# net of 7 loads passed down four spare buf_1 in turn and kept a 0.85 ns edge.
proc violating_nets {} {
    set file [file join $::reports eco_timing_violators.txt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set in [open $file]
    set nets [dict create]
    foreach line [split [read $in] \n] {
        if {![regexp {^(\S+)/(\S+)\s+.*\(VIOLATED\)$} $line -> name pin]} continue
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} { error "eco timing: no instance $name in a violation" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $::touched [plain [$net getName]]]} { dict set nets [plain [$net getName]] $net }
    }
    close $in
    dict values $nets
}
set electrical_done [dict create]
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    set changed {}
    set edits {}
    foreach net [violating_nets] {
        if {[dict exists $electrical_done [plain [$net getName]]]} continue
        dict set electrical_done [plain [$net getName]] 1
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} continue
        set from [centre_of_inst $driver]

        # Loads beyond half the reach of the driver go to a spare buffer, which then drives the
        # long wire alone; the near loads stay on the driver. A net of 8 loads across
        # 210 um of the channel kept 0.52 ns edges with all its loads behind the one spare buffer
        # beside its driver, a buf_1.
        set far [lmap load [net_loads $net] {
            if {[distance $from [centre_of_inst [$load getInst]]] > $eco_electrical_reach * $dbu / 2} { set load } else continue
        }]
        if {[llength $far] && [llength $far] < [llength [net_loads $net]]} {
            set spare [strong_spare $from $far [expr {$eco_electrical_reach * $dbu}] 1]
            if {$spare ne "NULL"} {
                dict set electrical_done [plain [[insert_spare $spare $net $far] getName]] 1
                lappend changed $net
                lappend repairs "electrical on [plain [$net getName]]: [plain [$spare getName]] drives its [llength $far] far loads"
                lappend taken [list $spare "electrical on [plain [$net getName]]"]
                continue
            }

            # Without a free spare buffer there, a free spare of the driver's own cell beside the
            # farther loads takes them as a clone on the same inputs, as setup repair does.
            set clone [clone_for $driver [net_loads $net]]
            if {$clone ne ""} {
                lassign $clone spare half
                clone_gate $spare $driver $net $half
                lappend changed $net
                lappend repairs "electrical on [plain [$net getName]]: [plain [$spare getName]] clones [plain [$driver getName]] for [llength $half] far loads"
                lappend taken [list $spare "electrical on [plain [$net getName]], a clone of [plain [$driver getName]]"]
                continue
            }
        }

        set spare [strong_spare $from [net_loads $net] [expr {$eco_electrical_reach * $dbu}] 1]
        if {$spare eq "NULL"} continue
        set output [insert_spare $spare $net [net_loads $net]]
        dict set electrical_done [plain [$output getName]] 1
        lappend changed $net
        lappend repairs "electrical on [plain [$net getName]]: [plain [$spare getName]] drives its [llength [net_loads $output]] loads"
        lappend taken [list $spare "electrical on [plain [$net getName]]"]
    }
    if {![llength $changed]} break
    puts "eco timing: electrical round $round, [llength $changed] nets buffered"
    route_nets [dict keys $touched]
    extract_scene_parasitics $::env(FLOW_RC_RULES) $::env(FLOW_SPEF_OUT)
}

# Setup again, since the buffers of the electrical rounds lengthen some paths.
set worst [sta::worst_slack -max]
setup_rounds late

# A last pass for hold, since the rounds stop on setup. A pin delayed before may be again, as
# a setup buffer may since have taken its delay cell's net.
set changed {}
set edits {}
set delayed {}
repair_hold
if {[llength $changed]} {
    puts "eco timing: hold pass, [llength $changed] pins delayed"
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
# Spares and the dead gates taken again are listed apart, each with its count.
set spares_list [lmap item $taken { if {[string match $spare_cells_pattern [plain [[lindex $item 0] getName]]]} { set item } else continue }]
set dead_list [lmap item $taken { if {[string match $spare_cells_pattern [plain [[lindex $item 0] getName]]]} continue else { set item } }]
puts $out "spares_taken [llength $spares_list]"
foreach item $spares_list {
    lassign $item spare what
    puts $out "taken_spare [plain [$spare getName]] [[$spare getMaster] getName] for $what"
}
puts $out "dead_taken [llength $dead_list]"
foreach item $dead_list {
    lassign $item cell what
    puts $out "taken_dead [plain [$cell getName]] [[$cell getMaster] getName] for $what"
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_timing_electrical.txt
set file [open $reports/eco_timing_electrical.txt]
set electrical [regexp -all -line {\(VIOLATED\)$} [read $file]]
close $file
set worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::worst_slack -max -scene [$scene name] }]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::worst_slack -min -scene [$scene name] }]]
set verdict "the revision misses timing (setup [format %.3f $worst_setup], hold [format %.3f $worst_hold] ns,\
    $electrical slew, capacitance or fan-out violations); paths in $reports/eco_timing_setup.txt, eco_timing_hold.txt\
    and eco_timing_electrical.txt"
if {$worst_setup < 0 || $worst_hold < 0 || $electrical} {
    # A trial may go on to the other checks with a database that misses timing.
    if {![info exists ::env(FLOW_ECO_ALLOW_MISS)]} { error "eco timing: $verdict" }
    puts "eco timing: TRIAL ONLY, $verdict"
}
write_db $::env(FLOW_DB_OUT)
