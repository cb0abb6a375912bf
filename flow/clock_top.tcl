proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Macros grown by their halo and a margin for the tap's own width.
proc keep_out_boxes {block margin} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    return $boxes
}

# A point inside a keep-out box moves to the nearest edge of that box, until no box holds it.
proc clear_of {point boxes} {
    lassign $point x y
    for {set pass 0} {$pass < [llength $boxes]} {incr pass} {
        set moved 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
            set best [lindex [lsort -real -index 2 [lmap move $moves {
                lassign $move dx dy
                list $dx $dy [expr {abs($dx) + abs($dy)}]
            }]] 0]
            set x [expr {$x + [lindex $best 0]}]
            set y [expr {$y + [lindex $best 1]}]
            set moved 1
        }
        if {!$moved} break
    }
    list $x $y
}

# Points are {x y weight payload}.
proc weighted_centre {points} {
    set total 0.0
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y weight
        set total [expr {$total + $weight}]
        set sx [expr {$sx + $x * $weight}]
        set sy [expr {$sy + $y * $weight}]
    }
    list [expr {$sx / $total}] [expr {$sy / $total}]
}

proc weight_of {points} { tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 2 }] }

# Cuts points into count regions of about equal weight, each cut across the longer span.
proc bisect {points count} {
    if {$count <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set low [expr {$count / 2}]
    set share [expr {[weight_of $sorted] * $low / double($count)}]
    set sum 0.0
    set cut 0
    foreach point $sorted {
        if {$cut > 0 && $sum + [lindex $point 2] / 2.0 > $share} break
        set sum [expr {$sum + [lindex $point 2]}]
        incr cut
    }
    concat [bisect [lrange $sorted 0 $cut-1] $low] [bisect [lrange $sorted $cut end] [expr {$count - $low}]]
}

# A region whose points lie on both sides of a macro is cut there, so that no tap net has to
# run round an SRAM.
proc split_at_macro_boxes {regions boxes} {
    set result {}
    foreach region $regions {
        set pending [list $region]
        while {[llength $pending]} {
            set pending [lassign $pending points]
            set cut {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set sides {}
                foreach point $points {
                    lassign $point x y
                    if {$x > $x0 && $x < $x1 && $y <= $y0} { dict set sides below 1 }
                    if {$x > $x0 && $x < $x1 && $y >= $y1} { dict set sides above 1 }
                    if {$y > $y0 && $y < $y1 && $x <= $x0} { dict set sides left 1 }
                    if {$y > $y0 && $y < $y1 && $x >= $x1} { dict set sides right 1 }
                }
                if {[dict exists $sides below] && [dict exists $sides above]} { set cut [list 1 [expr {($y0 + $y1) / 2}]]; break }
                if {[dict exists $sides left] && [dict exists $sides right]} { set cut [list 0 [expr {($x0 + $x1) / 2}]]; break }
            }
            if {![llength $cut]} { lappend result $points; continue }
            lassign $cut axis middle
            lappend pending [lmap point $points { if {[lindex $point $axis] < $middle} { set point } else continue }] \
                [lmap point $points { if {[lindex $point $axis] >= $middle} { set point } else continue }]
        }
    }
    return $result
}

proc net_loads {net} { lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue } }

proc of_kind {points kinds} { lmap point $points { if {[lindex $point 4] in $kinds} { set point } else continue } }

# A buffer at a point, which takes the given loads off their nets and is driven from input.
proc add_buffer {name master point input loads} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    # Cells and nets kept from the tree builder are released for the change and kept again.
    set kept [lmap object [concat [list $input] [lmap iterm $loads { $iterm getInst }]] {
        if {[$object isDoNotTouch]} { $object setDoNotTouch 0; set object } else continue
    }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [cell_input $inst] connect $input
    foreach object $kept { $object setDoNotTouch 1 }
    [cell_output $inst] connect $net
    set master_obj [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {round($x * $::dbu) - [$master_obj getWidth] / 2}] [expr {round($y * $::dbu) - [$master_obj getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc star_length {points} {
    lassign [weighted_centre $points] x y
    tcl::mathop::+ 0 {*}[lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]
}

# A buffer at the centre of load points, or at a given point, returned as a load point of its own.
proc buffer_over {name master loads {reach ""} {at ""}} {
    set point [expr {$at eq "" ? [centre_of_points $loads] : $at}]
    # A branch far from the trunk stands nearer to it, so that neither of its two wires is
    # longer than the reach.
    if {$reach ne ""} {
        lassign $point x y
        set distance [expr {abs($x - $::trunk_x) + abs($y - $::trunk_y)}]
        if {$distance > $reach} {
            set share [expr {$reach / $distance}]
            set point [list [expr {$::trunk_x + ($x - $::trunk_x) * $share}] [expr {$::trunk_y + ($y - $::trunk_y) * $share}]]
        }
    }
    set point [clear_of $point $::keep_out]
    set inst [add_buffer $name $master $point $::clock_net [concat {*}[lmap load $loads { lindex $load 3 }]]]
    puts [format "%s at %.1f %.1f: %d loads, %d registers, star %.0f um" $name {*}$point [llength $loads] \
        [tcl::mathop::+ 0 {*}[lmap load $loads { lindex $load 2 }]] [star_length $loads]]
    list {*}$point 1 [list [cell_input $inst]] buffer $inst
}

proc centre_of_points {points} { weighted_centre [lmap point $points { lreplace $point 2 2 1 }] }

# Wire from a source point to a group of load points, as the half perimeter of the box round
# them all, which is the rectilinear Steiner length for up to three points.
proc box_wire {source points} {
    set xs [concat [lindex $source 0] [lmap point $points { lindex $point 0 }]]
    set ys [concat [lindex $source 1] [lmap point $points { lindex $point 1 }]]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Count groups of load points for drivers at one source, none larger than an even share of the
# points, which bounds each driver's pin load. Of all such groupings the one whose longest
# wire from the source is shortest is taken, then the one with the least wire in all, so that
# loads in one direction share a driver and no driver gets two opposite wires.
proc wire_groups {source points count} {
    set ::wire_groups_best ""
    set most [expr {([llength $points] + $count - 1) / $count}]
    wire_groups_search $source $points $count $most {} 0 0.0
    if {$::wire_groups_best eq ""} { error "wire_groups: no grouping of [llength $points] points in $count groups" }
    lindex $::wire_groups_best 2
}

# Points are placed one by one into a group that has room or a new one, and a branch stops as
# soon as its longest wire passes the best found.
proc wire_groups_search {source points count most groups longest total} {
    if {![llength $points]} {
        if {[llength $groups] != $count} return
        set best $::wire_groups_best
        if {$best eq "" || $longest < [lindex $best 0] || ($longest == [lindex $best 0] && $total < [lindex $best 1])} {
            set ::wire_groups_best [list $longest $total $groups]
        }
        return
    }
    if {[llength $points] < $count - [llength $groups]} return
    set rest [lassign $points point]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        if {[llength $group] >= $most} continue
        set joined [concat $group [list $point]]
        set old [box_wire $source $group]
        set wire [box_wire $source $joined]
        set next_longest [expr {max($longest, $wire)}]
        if {$::wire_groups_best ne "" && $next_longest > [lindex $::wire_groups_best 0]} continue
        wire_groups_search $source $rest $count $most [lreplace $groups $index $index $joined] \
            $next_longest [expr {$total - $old + $wire}]
    }
    if {[llength $groups] < $count} {
        set wire [box_wire $source [list $point]]
        set next_longest [expr {max($longest, $wire)}]
        if {$::wire_groups_best eq "" || $next_longest <= [lindex $::wire_groups_best 0]} {
            wire_groups_search $source $rest $count $most [concat $groups [list [list $point]]] $next_longest [expr {$total + $wire}]
        }
    }
}

# Groups of at most fanout loads, cut in two along the longer span until the star from each
# centre is at most span um, which bounds the edge at the far loads.
proc fanout_groups {points fanout span} {
    set done {}
    set pending [bisect $points [expr {([llength $points] + $fanout - 1) / $fanout}]]
    while {[llength $pending]} {
        set pending [lassign $pending group]
        if {[llength $group] > 1 && [star_length $group] > $span} {
            lappend pending {*}[bisect $group 2]
        } else {
            lappend done $group
        }
    }
    return $done
}

# Register and SRAM clock pins below a net, through repeaters and gates
proc clock_sinks_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_repeater $inst] || [[$inst getMaster] getName] eq $::clock_gate_cell} {
                lappend queue [[cell_output $inst] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc arrival_range {iterms} {
    set values [lmap iterm $iterms {
        get_property [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc clock_input {inst} {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} { return [$inst findITerm CLK] }
    cell_input $inst
}

proc head_arrival {head} {
    if {[string match *dbITerm* $head]} { return [arrival_range [list $head]] }
    arrival_range [lmap iterm [clock_sinks_below [[cell_output $head] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue else { set iterm }
    }]
}

proc pad_input {head} { expr {[string match *dbITerm* $head] ? $head : [clock_input $head]} }

# A pad comes out and its head goes back on the pad's input net.
proc remove_pad {pad head} {
    set input [pad_input $head]
    set net [[cell_input $pad] getNet]
    set output [$input getNet]
    set kept [lmap object [list $net [$input getInst]] { if {[$object isDoNotTouch]} { $object setDoNotTouch 0; set object } else continue }]
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    foreach object $kept { $object setDoNotTouch 1 }
}

# A cell moved onto the row and site nearest its place, in the row's orientation, and kept
# there by the legalizer, so that it stands at the same place on every layout.
proc fix_on_site {inst} {
    global block
    set box [$inst getBBox]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set gap [expr {abs([$row_box yMin] - [$box yMin])}]
        if {[$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $row] }
    }
    if {$best eq ""} { error "no row holds [$inst getName]" }
    set row [lindex $best 1]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set x [expr {$origin_x + round(([$box xMin] - $origin_x) / double($site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $origin_y
    $inst setPlacementStatus FIRM
}
