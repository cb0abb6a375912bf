# Buffer trees for high-fanout nets (scan_en, the synchronized reset), built by location:
# loads are split into clusters of at most the fan-out limit, each cluster gets a buffer at its
# centre, and the buffers are clustered again until one driver is left.

proc cell_input {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return NULL
}
proc cell_output {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] }
proc is_inverter {inst} { string match sg13g2_inv_* [[$inst getMaster] getName] }

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads of a net behind its buffers and inverters, as {iterm parity}, and the repeaters passed.
proc tree_loads {net} {
    set loads {}
    set repeaters {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
                lappend repeaters $inst
                lappend queue [list [[cell_output $inst] getNet] [expr {$parity ^ [is_inverter $inst]}]]
            } else {
                lappend loads [list $iterm $parity]
            }
        }
    }
    list $loads $repeaters
}

# Splits {x y payload} points into groups of at most size, cutting along the longer span.
proc split_points {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    # Only the last group may be short, so that each level needs as few drivers as the fan-out allows.
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set half [expr {($groups / 2) * $size}]
    concat [split_points [lrange $sorted 0 $half-1] $size] [split_points [lrange $sorted $half end] $size]
}

proc centre_of {points} {
    set n [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $n}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $n}]
}

proc new_repeater {block master name x y input output} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$input ne "NULL"} { [cell_input $inst] connect $input }
    [cell_output $inst] connect $output
    return $inst
}

# Where the root buffer goes: at the pin of a port, or else beside the net's driver.
proc source_location {block net} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        return [list $x $y]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [iterm_centre $iterm] }
    }
    error "net [$net getName] has no driver"
}

# The synchronized reset: of the nets at the synchronizer's last flop and one gate after it
# (the scan mode hold), the one with the most loads behind its repeaters.
proc reset_tree_source {block flop_pattern} {
    set flops [lmap inst [$block getInsts] { if {[string match $flop_pattern [$inst getName]]} { set inst } else continue }]
    if {[llength $flops] != 1} { error "reset synchronizer pattern $flop_pattern matches [llength $flops] instances" }
    set output [[cell_output [lindex $flops 0]] getNet]
    set candidates [list $output]
    foreach iterm [$output getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [is_repeater $inst]} continue
        set next [cell_output $inst]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend candidates [$next getNet] }
    }
    set best NULL
    set most 0
    foreach net $candidates {
        set count [llength [lindex [tree_loads $net] 0]]
        if {$count > $most} { set best $net; set most $count }
    }
    return $best
}

# Rebuilds the whole tree behind a source net, with one buffer beside its pin or driver that
# drives the root. New cells and nets are named after the tree; their names are returned.
proc build_fanout_tree {block source name cells fanout} {
    set db [ord::get_db]
    lassign [tree_loads $source] loads repeaters

    # Old repeaters go; every load is reconnected below.
    foreach inst $repeaters {
        set net [[cell_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $source && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    foreach load $loads { [lindex $load 0] disconnect }
    lassign [source_location $block $source] x y
    set root [odb::dbNet_create $block ${name}_tree_root_net]
    set built [list [new_repeater $block [$db findMaster [lindex $cells end]] ${name}_root_buffer $x $y $source $root]]

    # Loads that took the inverted value get one inverter at the root.
    set upright {}
    set inverted {}
    foreach load $loads {
        lassign $load iterm parity
        lassign [iterm_centre $iterm] x y
        if {$parity} { lappend inverted [list $x $y $iterm] } else { lappend upright [list $x $y $iterm] }
    }
    if {[llength $inverted]} {
        set net [odb::dbNet_create $block ${name}_inverted_net]
        lassign [centre_of $inverted] x y
        lappend built [new_repeater $block [$db findMaster sg13g2_inv_4] ${name}_tree_inverter $x $y $root $net]
        foreach point $inverted { [lindex $point 2] connect $net }
        if {[llength $inverted] > $fanout} { error "$name: [llength $inverted] inverted loads" }
    }

    set level 0
    set points $upright
    while {[llength $points] > $fanout - [llength $inverted]} {
        set master [$db findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
        set next {}
        set index 0
        foreach group [split_points $points $fanout] {
            lassign [centre_of $group] x y
            set net [odb::dbNet_create $block ${name}_tree_${level}_${index}_net]
            set inst [new_repeater $block $master ${name}_tree_${level}_$index $x $y NULL $net]
            lappend built $inst
            foreach point $group {
                set load [lindex $point 2]
                if {[string match *dbITerm* $load]} { $load connect $net } else { [cell_input $load] connect $net }
            }
            lappend next [list $x $y $inst]
            incr index
        }
        set points $next
        incr level
    }
    foreach point $points {
        set load [lindex $point 2]
        if {[string match *dbITerm* $load]} { $load connect $root } else { [cell_input $load] connect $root }
    }
    puts "fanout tree: $name drives [llength $loads] loads through $level levels below its root buffer"
    return [lmap inst $built { $inst getName }]
}
