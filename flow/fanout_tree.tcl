# Buffer trees for high-fanout nets (scan_en, the synchronized reset), built by location:
# loads are split into clusters of at most the fan-out limit, each cluster gets a buffer at its
# centre, and the buffers are clustered again until one driver is left. Each leaf buffer is the
# smallest of the tree's cells whose load limit covers its pins and estimated wire.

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

# Input capacitance of a pin, in pF, the largest over the libraries read
proc pin_capacitance {master_name pin_name} {
    set found 0.0
    foreach lib_pin [get_lib_pins -quiet $master_name/$pin_name] {
        set found [expr {max($found, [get_property $lib_pin capacitance])}]
    }
    if {$found == 0.0} { error "no capacitance for $master_name/$pin_name in the libraries read" }
    return $found
}

# Splits a group whose points lie on both sides of a macro, across it, at that macro, so that
# no net of the tree has to run round an SRAM.
proc macro_boxes {} {
    if {![info exists ::fanout_tree_macros]} {
        set ::fanout_tree_macros {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend ::fanout_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $::fanout_tree_macros
}

proc split_at_macros {points} {
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        set sides {}
        foreach point $points {
            lassign $point x y
            if {$x > $x0 && $x < $x1 && $y <= $y0} { dict set sides below 1 }
            if {$x > $x0 && $x < $x1 && $y >= $y1} { dict set sides above 1 }
            if {$y > $y0 && $y < $y1 && $x <= $x0} { dict set sides left 1 }
            if {$y > $y0 && $y < $y1 && $x >= $x1} { dict set sides right 1 }
        }
        if {[dict exists $sides below] && [dict exists $sides above]} {
            set middle [expr {($y0 + $y1) / 2}]
            set near [lmap point $points { if {[lindex $point 1] < $middle} { set point } else continue }]
            set far [lmap point $points { if {[lindex $point 1] >= $middle} { set point } else continue }]
            return [concat [split_at_macros $near] [split_at_macros $far]]
        }
        if {[dict exists $sides left] && [dict exists $sides right]} {
            set middle [expr {($x0 + $x1) / 2}]
            set near [lmap point $points { if {[lindex $point 0] < $middle} { set point } else continue }]
            set far [lmap point $points { if {[lindex $point 0] >= $middle} { set point } else continue }]
            return [concat [split_at_macros $near] [split_at_macros $far]]
        }
    }
    return [list $points]
}

# Half-perimeter in um of a driver at (x, y) and its points
proc point_span {x y points} {
    set xs [concat $x [lmap point $points { lindex $point 0 }]]
    set ys [concat $y [lmap point $points { lindex $point 1 }]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# Wire that a net must add to pass round the SRAMs: where its pins lie on both sides of a macro,
# across it, the route turns round the nearer end, there and back.
proc macro_detour {xs ys} {
    set detour 0
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        set sides {}
        foreach x $xs y $ys {
            if {$x > $x0 && $x < $x1} {
                if {$y <= $y0} { dict set sides below 1 }
                if {$y >= $y1} { dict set sides above 1 }
            }
            if {$y > $y0 && $y < $y1} {
                if {$x <= $x0} { dict set sides left 1 }
                if {$x >= $x1} { dict set sides right 1 }
            }
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        if {[dict exists $sides below] && [dict exists $sides above]} {
            set detour [expr {$detour + 2 * min(max($x - $x0, 0), max($x1 - $x, 0))}]
        }
        if {[dict exists $sides left] && [dict exists $sides right]} {
            set detour [expr {$detour + 2 * min(max($y - $y0, 0), max($y1 - $y, 0))}]
        }
    }
    return $detour
}

# The smallest cell of {master limit ...} whose load limit covers the pins' capacitance and the
# wire from the driver at (x, y) to the points, estimated from their half-perimeter and the way
# round any macro between them. A leaf whose loads lie on both sides of an SRAM took four times
# its estimate without the second term, and broke the 0.5 ns limit.
proc tree_master {cells x y points pins_pf {wire_factor ""}} {
    if {$wire_factor eq ""} { set wire_factor $::fanout_tree_wire_factor }
    set xs [concat $x [lmap point $points { lindex $point 0 }]]
    set ys [concat $y [lmap point $points { lindex $point 1 }]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set span [expr {$span * $wire_factor + [macro_detour $xs $ys] / double($dbu)}]
    set load [expr {$pins_pf + $span * $::fanout_tree_wire_cap}]
    foreach {master limit} $cells {
        if {$load <= $limit} { return $master }
    }
    error "fanout tree: a load of [format %.3f $load] pF exceeds every cell of $cells"
}

proc point_capacitance {point} {
    set load [lindex $point 2]
    if {[string match *dbITerm* $load]} {
        return [pin_capacitance [[[$load getInst] getMaster] getName] [[$load getMTerm] getName]]
    }
    set iterm [cell_input $load]
    pin_capacitance [[$load getMaster] getName] [[$iterm getMTerm] getName]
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
    # A repair buffer may stand between the synchronizer and the scan mode's gate, so the gate
    # is looked for behind repeaters too.
    set candidates [list $output]
    foreach load [lindex [tree_loads $output] 0] {
        set inst [[lindex $load 0] getInst]
        if {[[$inst getMaster] isSequential] || [is_repeater $inst]} continue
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
proc build_fanout_tree {block source name cells fanout {reach 0}} {
    set db [ord::get_db]
    lassign [tree_loads $source] loads repeaters

    # Old repeaters go; every load is reconnected below.
    foreach inst $repeaters {
        set net [[cell_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $source && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    foreach load $loads { [lindex $load 0] disconnect }
    lassign [source_location $block $source] source_x source_y
    set root [odb::dbNet_create $block ${name}_tree_root_net]
    set built {}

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
        set inverter [new_repeater $block [$db findMaster sg13g2_inv_4] ${name}_tree_inverter $x $y NULL $net]
        lappend built $inverter
        foreach point $inverted { [lindex $point 2] connect $net }
        if {[llength $inverted] > $fanout} { error "$name: [llength $inverted] inverted loads" }
    }

    set level 0
    set points $upright
    while {[llength $points] > $fanout - [llength $inverted]} {
        set next {}
        set index 0
        # Leaves are sized for their loads, and no net spans an SRAM: a first-level net of the
        # scan enable tree with leaves on both sides of a pilot ring bank ran 1,536 um round it
        # and gave its leaves 0.58 ns edges, and a second-level one round the sample banks ran
        # 3,300 um to 0.51 ns. Above the leaves a net is sized for its load while it stays
        # local; one that spans more of the core keeps a strong cell, since its far ends slow
        # with the wire alone.
        set groups [split_points $points $fanout]
        set groups [concat {*}[lmap cluster $groups { split_at_macros $cluster }]]
        foreach group $groups {
            lassign [centre_of $group] x y
            if {$level == 0 || [point_span $x $y $group] < $::fanout_tree_local_span} {
                set pins_pf [tcl::mathop::+ 0.0 {*}[lmap point $group { point_capacitance $point }]]
                set factor [expr {$level == 0 ? $::fanout_tree_wire_factor : $::fanout_tree_upper_wire_factor}]
                set master [$db findMaster [tree_master $::fanout_tree_cells $x $y $group $pins_pf $factor]]
            } else {
                set master [$db findMaster [lindex $::fanout_tree_upper_cells [expr {min($level, [llength $::fanout_tree_upper_cells]) - 1}]]]
            }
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
    # Given a reach, a top-level cell farther than that from the root stands nearer to it, with
    # the strong cell, so that the root net spans less of the core. That net drives every top
    # cell from one buffer and is kept from repair, so its far ends slow with its length.
    set dbu [$block getDbUnitsPerMicron]
    foreach point $points {
        lassign $point x y load
        set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]
        if {$reach > 0 && $distance > $reach && ![string match *dbITerm* $load]} {
            set share [expr {$reach / $distance}]
            $load setLocation [expr {round($source_x + ($x - $source_x) * $share)}] [expr {round($source_y + ($y - $source_y) * $share)}]
            $load swapMaster [$db findMaster [lindex $::fanout_tree_upper_cells end]]
        }
    }
    foreach point $points {
        set load [lindex $point 2]
        if {[string match *dbITerm* $load]} { $load connect $root } else { [cell_input $load] connect $root }
    }

    # The root buffer drives the top level and the inverter.
    set master [$db findMaster [lindex $::fanout_tree_upper_cells end]]
    lappend built [new_repeater $block $master ${name}_root_buffer $source_x $source_y $source $root]
    if {[llength $inverted]} { [cell_input $inverter] connect $root }

    set sizes {}
    foreach inst $built { dict incr sizes [[$inst getMaster] getName] }
    puts "fanout tree: $name drives [llength $loads] loads through $level levels below its root buffer ([join [lmap {master count} $sizes { string cat "$count $master" }] {, }])"
    return [lmap inst $built { $inst getName }]
}
