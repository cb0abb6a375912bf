# CLOCK BALANCE ON EXTRACTED WIRES
# The tree's pads are chosen on placed estimates, and a leaf's strength moves its sinks by
# about 50 ps at one load, so the routed tree reads a wider spread than the placement promised.
# Here every sink is measured on the extracted wires, and the spread is closed from both ends
# one net of leaves at a time: the leaves of the latest sinks are made stronger, those of the
# earliest ones weaker or given a pad, and a pad ahead of the latest sinks is taken out. A
# change is kept where it moves its own sinks toward the middle while the latest sink of all
# moves no later and the earliest no earlier, and each leaf keeps its sinks' edges under the
# tree's slew aim. The script runs on each pass of the timing repair on extracted wires.
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] clock_top.tcl]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

proc balance_pin {iterm} { sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}

set keep_out [keep_out_boxes $block [expr {$macro_halo + $tap_margin}]]
set balance_clock_net [[$block findBTerm $clock_port] getNet]
set balance_sinks [clock_sinks_below $balance_clock_net]
set balance_pins [dict create]
set balance_leaves [dict create]
# Sinks driven by a cell of the designed top, such as an SRAM clock pin on a tap, have no leaf
# of their own, and only a pad ahead of the pin moves them.
set balance_orphans [dict create]
foreach iterm $balance_sinks {
    set pin [balance_pin $iterm]
    dict set balance_pins $iterm $pin
    set leaf [net_driver [$iterm getNet]]
    if {$leaf ne "NULL" && [is_repeater $leaf] && ![string match clk_* [$leaf getName]]} {
        dict lappend balance_leaves $leaf $pin
    } else {
        dict set balance_orphans $iterm $pin
    }
}

proc sink_window {} {
    set early 1e9
    set late -1e9
    dict for {iterm pin} $::balance_pins {
        set time [get_property $pin arrival_max_rise]
        if {$time < $early} { set early $time }
        if {$time > $late} { set late $time }
    }
    list $early $late
}
proc leaf_window {leaf} {
    set times [lmap pin [dict get $::balance_leaves $leaf] { get_property $pin arrival_max_rise }]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
proc leaf_slew {leaf} {
    tcl::mathfunc::max {*}[lmap pin [dict get $::balance_leaves $leaf] { get_property $pin slew_max }]
}
# Leaves on the same net as a leaf, itself included
proc siblings {leaf} {
    set input [cell_input $leaf]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list $leaf] }
    set found {}
    foreach iterm [net_loads [$input getNet]] {
        if {[dict exists $::balance_leaves [$iterm getInst]]} { lappend found [$iterm getInst] }
    }
    return $found
}
proc swap_master {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$kept} { $inst setDoNotTouch 1 }
}
proc step_size {inst direction} {
    set at [lsearch -exact $::balance_cells [[$inst getMaster] getName]]
    if {$at < 0} { return "" }
    set next [expr {$at + $direction}]
    if {$next < 0 || $next >= [llength $::balance_cells]} { return "" }
    lindex $::balance_cells $next
}
proc leaves_by {end} {
    set rows [lmap leaf [dict keys $::balance_leaves] { list $leaf {*}[leaf_window $leaf] }]
    if {$end eq "late"} { return [lmap row [lsort -real -decreasing -index 2 $rows] { lindex $row 0 }] }
    lmap row [lsort -real -increasing -index 1 $rows] { lindex $row 0 }
}
# The pad nearest above a leaf, or NULL
proc pad_above {leaf} {
    set inst $leaf
    while {1} {
        set input [cell_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return NULL }
        set inst [net_driver [$input getNet]]
        if {$inst eq "NULL" || [string match clk_* [$inst getName]]} { return NULL }
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            set inst [net_driver [[$inst findITerm CLK] getNet]]
            if {$inst eq "NULL" || [string match clk_* [$inst getName]]} { return NULL }
        }
        if {[string match *_pad_* [$inst getName]]} { return $inst }
    }
}
# A pad comes out of the tree: its loads go back on its input net.
proc take_out_pad {pad} {
    set input [[cell_input $pad] getNet]
    set output [[cell_output $pad] getNet]
    set kept [lmap object [list $input $output] { if {[$object isDoNotTouch]} { $object setDoNotTouch 0; set object } else continue }]
    foreach iterm [net_loads $output] {
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        if {$inst_kept} { $inst setDoNotTouch 1 }
    }
    $pad setDoNotTouch 0
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    foreach object $kept { if {$object ne $output} { $object setDoNotTouch 1 } }
}

# GATE OUTPUTS
# A clock gate drives its tree's root buffer alone, and a 16-strength root's input with a few um
# of wire puts the gate's output edge at the clock slew limit. Such a root is made weaker where
# the edges below it stay under the tree's slew aim.
proc net_slew {net} {
    tcl::mathfunc::max {*}[lmap iterm [$net getITerms] { get_property [balance_pin $iterm] slew_max }]
}
set weaker_roots 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set output [[cell_output $inst] getNet]
    if {[net_slew $output] <= $tree_slew} continue
    set loads [net_loads $output]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    set smaller [step_size $root -1]
    if {$smaller eq ""} continue
    set was [[$root getMaster] getName]
    set before [net_slew $output]
    swap_master $root $smaller
    if {[net_slew $output] < $before && [net_slew [[cell_output $root] getNet]] <= $tree_slew} { incr weaker_roots; continue }
    swap_master $root $was
}
puts "clock balance: $weaker_roots gate tree roots made weaker for the gates' output edges"

set balance_start [sink_window]
# A change that lightens a net makes the leaves beside it a little earlier, so the earliest sink
# may fall by up to the balance tolerance at a change, but never below where it started.
proc floor_kept {new_early early} {
    expr {$new_early >= $::best_early - $::balance_tolerance && $new_early >= [lindex $::balance_start 0] - 1e-4}
}
# The latest sink never moves later than the best reached, by more than the tolerance, nor
# later than where it started: the timer's incremental update reads a few picoseconds apart
# from one change to the next.
proc ceiling_kept {new_late late} {
    expr {$new_late <= $::best_late + $::balance_tolerance && $new_late <= [lindex $::balance_start 1] + 1e-4}
}
proc accept {new_early new_late} {
    uplevel 1 [list lassign [list $new_early $new_late] early late]
    set ::best_early [expr {max($::best_early, $new_early)}]
    set ::best_late [expr {min($::best_late, $new_late)}]
}
lassign $balance_start early late
puts [format "clock balance: sinks %.3f to %.3f ns, skew %.0f ps, %d leaves" $early $late [expr {($late - $early) * 1000}] [dict size $balance_leaves]]
if {![info exists balance_names]} { set balance_names 0 }
lassign $balance_start best_early best_late
set upsized 0
set downsized 0
set padded 0
set removed 0
set done_late [dict create]
set done_early [dict create]
for {set step 0} {$step < $balance_steps} {incr step} {
    set moved 0

    # LATEST SINKS
    # A stronger leaf loads the cell above it and delays its siblings, so a leaf and the leaves
    # beside it on the same net are made stronger together.
    foreach leaf [leaves_by late] {
        if {[dict exists $done_late $leaf]} continue
        lassign [leaf_window $leaf] leaf_early leaf_late
        if {$leaf_late < $late - $balance_band} break
        set group [siblings $leaf]
        set group_late [tcl::mathfunc::max {*}[lmap member $group { lindex [leaf_window $member] 1 }]]
        set trial {}
        foreach member $group {
            set bigger [step_size $member 1]
            if {$bigger ne ""} { lappend trial [list $member [[$member getMaster] getName]]; swap_master $member $bigger }
        }
        if {[llength $trial]} {
            lassign [sink_window] new_early new_late
            set new_group_late [tcl::mathfunc::max {*}[lmap member $group { lindex [leaf_window $member] 1 }]]
            if {$new_group_late < $group_late - 0.001 && [ceiling_kept $new_late $late] && [floor_kept $new_early $early]
                && [net_slew [[cell_input $leaf] getNet]] <= $tree_slew} {
                incr upsized [llength $trial]
                set moved 1
                accept $new_early $new_late
                break
            }
            foreach item $trial { swap_master {*}$item }
        }
        # Below a clock gate a weaker leaf can be earlier, because the gate drives its input.
        set smaller [step_size $leaf -1]
        if {$smaller ne "" && [llength $group] == 1} {
            set was [[$leaf getMaster] getName]
            swap_master $leaf $smaller
            lassign [sink_window] new_early new_late
            if {[lindex [leaf_window $leaf] 1] < $leaf_late - 0.001 && [ceiling_kept $new_late $late] && [floor_kept $new_early $early] && [leaf_slew $leaf] <= $tree_slew} {
                incr downsized
                set moved 1
                accept $new_early $new_late
                break
            }
            swap_master $leaf $was
        }
        set pad [pad_above $leaf]
        if {$pad ne "NULL" && $leaf_late >= $late - 0.001} {
            set master [[$pad getMaster] getName]
            set input_net [[cell_input $pad] getNet]
            set loads [net_loads [[cell_output $pad] getNet]]
            take_out_pad $pad
            lassign [sink_window] new_early new_late
            if {$new_late < $late - 0.001 && $new_late - $new_early < $late - $early - 0.001} {
                incr removed
                set moved 1
                accept $new_early $new_late
                break
            }
            set name [lindex [lsort [lmap iterm $loads { [$iterm getInst] getName }]] 0]
            lassign [lmap value [iterm_centre [lindex $loads 0]] { um $value }] x y
            set pad [add_buffer ${name}_pad_balance_[incr ::balance_names] $master [list $x $y] $input_net $loads]
            $pad setDoNotTouch 1
        }
        foreach member $group { dict set done_late $member 1 }
    }

    # EARLIEST SINKS
    # A lighter net makes the leaves beside it earlier, so the leaves on one net are made weaker
    # together, or the cell that drives them gets a pad. A sink without a leaf gets a pad ahead
    # of its pin.
    dict for {iterm pin} $balance_orphans {
        if {[dict exists $done_early $iterm]} continue
        set pin_early [get_property $pin arrival_max_rise]
        if {$pin_early > $early + $balance_band} continue
        lassign [lmap value [iterm_centre $iterm] { um $value }] x y
        if {[[[$iterm getInst] getMaster] isBlock]} { lassign [clear_of [lrange [box_um [$iterm getBBox]] 0 1] $keep_out] x y }
        set name [string map {\\ {} [ _ ] _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        foreach master $balance_pad_cells {
            set pad [add_buffer ${name}_pad_balance_[incr ::balance_names] $master [list $x $y] [$iterm getNet] [list $iterm]]
            set pin [balance_pin $iterm]
            dict set balance_orphans $iterm $pin
            dict set balance_pins $iterm $pin
            lassign [sink_window] new_early new_late
            if {[get_property $pin arrival_max_rise] > $pin_early + 0.001 && [ceiling_kept $new_late $late] && [floor_kept $new_early $early]} {
                $pad setDoNotTouch 1
                incr padded
                set moved 1
                accept $new_early $new_late
                break
            }
            take_out_pad $pad
        }
        dict set done_early $iterm 1
        if {$moved} break
    }
    if {$moved} continue
    foreach leaf [leaves_by early] {
        if {[dict exists $done_early $leaf]} continue
        lassign [leaf_window $leaf] leaf_early leaf_late
        if {$leaf_early > $early + $balance_band} break
        set group [siblings $leaf]
        set group_early [tcl::mathfunc::min {*}[lmap member $group { lindex [leaf_window $member] 0 }]]
        set trial {}
        foreach member $group {
            set smaller [step_size $member -1]
            if {$smaller ne ""} { lappend trial [list $member [[$member getMaster] getName]]; swap_master $member $smaller }
        }
        if {[llength $trial]} {
            lassign [sink_window] new_early new_late
            set new_group_early [tcl::mathfunc::min {*}[lmap member $group { lindex [leaf_window $member] 0 }]]
            set slew [tcl::mathfunc::max {*}[lmap member $group { leaf_slew $member }]]
            if {$new_group_early > $group_early + 0.001 && [ceiling_kept $new_late $late] && [floor_kept $new_early $early] && $slew <= $tree_slew} {
                incr downsized [llength $trial]
                set moved 1
                accept $new_early $new_late
                break
            }
            foreach item $trial { swap_master {*}$item }
        }
        # A pad ahead of the cell that drives the leaves, or ahead of the leaf where a cell of the
        # designed top drives it, if their latest sink stays under the latest of all.
        set parent [net_driver [[cell_input $leaf] getNet]]
        set kept_pad 0
        if {$parent ne "NULL"} {
            if {[string match clk_* [$parent getName]]} {
                set parent $leaf
                set group [list $leaf]
                set group_early $leaf_early
            }
            set input [clock_input $parent]
            foreach master $balance_pad_cells {
                lassign [lmap value [iterm_centre $input] { um $value }] x y
                set pad [add_buffer [$parent getName]_pad_balance_[incr ::balance_names] $master [list $x [expr {$y + 4.0}]] [$input getNet] [list $input]]
                lassign [sink_window] new_early new_late
                set new_group_early [tcl::mathfunc::min {*}[lmap member $group { lindex [leaf_window $member] 0 }]]
                if {$new_group_early > $group_early + 0.001 && [ceiling_kept $new_late $late] && [floor_kept $new_early $early]} {
                    $pad setDoNotTouch 1
                    incr padded
                    set moved 1
                    set kept_pad 1
                    accept $new_early $new_late
                    break
                }
                take_out_pad $pad
            }
        }
        if {$kept_pad} break
        foreach member $group { dict set done_early $member 1 }
    }
    if {!$moved} break
}
puts [format "clock balance: sinks %.3f to %.3f ns, skew %.0f ps after %d steps: %d leaves stronger, %d weaker, %d pads added, %d taken out" \
    $early $late [expr {($late - $early) * 1000}] $step $upsized $downsized $padded $removed]
