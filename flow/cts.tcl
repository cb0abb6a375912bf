source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# SCAN ENABLE TREE
# scan_en is constant in both modes, so the timing repairs never balance it, and fan-out repair
# alone left a chain of some twenty buffers. It gets a tree of its own by location, which is
# kept from later repairs: they would shrink its untimed buffers and chain them again.
set scan_tree [build_fanout_tree $block [[$block findBTerm $scan_enable] getNet] $scan_enable $scan_tree_cells $scan_tree_fanout]

# RESET TREE
# The synchronized reset is released at a clock edge and timed for recovery and removal, yet
# fan-out repair chained it like scan_en. It gets a tree by location too, rooted after the
# synchronizer's last flop, which keeps its cell. Its delay spends recovery slack at the slow
# corner and adds removal slack at the fast one.
set reset_source [reset_tree_source $block $reset_sync_output]
if {$reset_source eq "NULL"} { error "no loads on the synchronized reset after $reset_sync_output" }
set reset_tree [build_fanout_tree $block $reset_source rst_n_sync $reset_tree_cells $reset_tree_fanout]

# CLOCK GATE BUFFERS
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set output [[cell_output $inst] getNet]
    lassign [$inst getLocation] x y
    # A gate inside a generate loop has an escaped index in its name, which the extracted
    # parasitics would carry into a net name that the timer cannot match.
    set base [string map {\\ {} [ _ ] _} [$inst getName]]
    set buffer [insert_buffer -buffer_cell $gate_buffer_cell -net [$output getName] -location [list [um $x] [um $y]] \
        -buffer_name ${base}_gclk_buffer -net_name ${base}_gclk_net]
    lappend gated_nets [$output getName]
}
puts "clock gates: [llength $gated_nets] buffered"

# TRUNK
# One buffer at the core centre drives the root of the tree, and the tree builder puts its own
# root cell beside the pin, so the trunk runs straight up from the pin to the centre. The
# buffer is kept out of the tree builder's reach so that it builds only below it.
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set trunk_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_stops [list [um [expr {([$core yMin] + [$core yMax]) / 2}]]]
set trunk {}
set net $clock_port
foreach y $trunk_stops {
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -location [list $trunk_x $y] \
        -buffer_name clk_trunk_[llength $trunk] -net_name clk_trunk_net_[llength $trunk]]
    set inst [$block findInst [get_full_name $buffer]]
    lappend trunk $inst
    set net [[[cell_output $inst] getNet] getName]
}
set_dont_touch [lmap inst $trunk { $inst getName }]
detailed_placement
puts "trunk: [llength $trunk] buffers at x $trunk_x"

# TREE
# The edges inside the tree are held below the 150 ps clock slew limit with room for the wires
# that routing adds.
set_max_transition $tree_slew -clock_path [all_clocks]
set_cts_config -buf_list $tree_cells -root_buf [lindex $tree_cells end]
clock_tree_synthesis -sink_clustering_size $leaf_fanout {*}$::env(FLOW_CTS_ARGS)

# LEAVES BESIDE THE ARBITER
# The functional ECO adds two flops to leaves near the pilot ring arbiter, so those leaves keep
# room for them. A full leaf is split by a copy of its driver on the same parent net, and a
# parent that is then over the limit is split the same way. Legalizing and timing repair still
# move tree cells and arbiter cells by some microns, so leaves are split out to a guard band
# beyond the radius, and only leaves inside it by the same band count as room for the ECO.
set arbiter_guard 20.0   ;# um
set arbiter_box {}
foreach inst [$block getInsts] {
    if {![string match $arbiter_cells [$inst getName]]} continue
    set box [$inst getBBox]
    if {![llength $arbiter_box]} { set arbiter_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $arbiter_box x0 y0 x1 y1
    set arbiter_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {![llength $arbiter_box]} { error "no cells match $arbiter_cells" }

proc distance_to_box {inst box} {
    lassign $box x0 y0 x1 y1
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    um [expr {hypot(max(0, max($x0 - $x, $x - $x1)), max(0, max($y0 - $y, $y - $y1)))}]
}
proc net_loads {net} { lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue } }
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}

# Nets of the clock network, from the port through every cell that is not a register or macro.
proc clock_tree_nets {block port} {
    set nets {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [net_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *gcp* [$master getName]])} continue
            set output [cell_output [$iterm getInst]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $nets
}

# The point nearest to x y that lies within reach of the box.
proc pull_into_reach {x y box reach} {
    lassign $box x0 y0 x1 y1
    set near_x [expr {min(max($x, $x0), $x1)}]
    set near_y [expr {min(max($y, $y0), $y1)}]
    set gap [expr {hypot($x - $near_x, $y - $near_y)}]
    if {$gap <= $reach} { return [list $x $y] }
    set scale [expr {$reach / $gap}]
    list [expr {round($near_x + ($x - $near_x) * $scale)}] [expr {round($near_y + ($y - $near_y) * $scale)}]
}

# A spot within reach of the box that no SRAM or its halo covers, tried from the full reach inwards.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc free_spot {x y box reach} {
    foreach share {1.0 0.75 0.5 0.25 0.0} {
        lassign [pull_into_reach $x $y $box [expr {round($reach * $share)}]] spot_x spot_y
        set covered 0
        foreach macro $::macro_boxes {
            lassign $macro x0 y0 x1 y1
            if {$spot_x >= $x0 && $spot_x <= $x1 && $spot_y >= $y0 && $spot_y <= $y1} { set covered 1; break }
        }
        if {!$covered} break
    }
    list $spot_x $spot_y
}

# Moves half the loads of a leaf to a copy of its driver on the same parent net. Given a box
# and a reach, the half nearest the box moves, and the copy is placed within reach of the box.
proc split_driver {block inst {box {}} {reach 0}} {
    set input [[cell_input $inst] getNet]
    set output [[cell_output $inst] getNet]
    if {[llength $box]} {
        set loads [lsort -real -decreasing -index 3 [lmap iterm [net_loads $output] {
            list $iterm {*}[iterm_centre $iterm] [distance_to_box [$iterm getInst] $box]
        }]]
    } else {
        set loads [lsort -integer -index 1 [lmap iterm [net_loads $output] { list $iterm {*}[iterm_centre $iterm] }]]
    }
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [$inst getName]_split[incr ::split_count]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [centre_of [lmap load $moved { lrange $load 1 2 }]] x y
    if {[llength $box]} { lassign [free_spot $x $y $box [expr {$reach * $::dbu}]] x y }
    new_repeater $block [$inst getMaster] $name $x $y $input $net
    foreach load $moved { [lindex $load 0] disconnect; [lindex $load 0] connect $net }
    puts "clock leaf: [$inst getName] split, [llength $loads] loads into [expr {[llength $loads] - [llength $moved]}] and [llength $moved]"
    if {[llength [net_loads $input]] > $::leaf_fanout} {
        set parent [net_driver $input]
        if {$parent eq "NULL" || ![is_repeater $parent] || [$parent isDoNotTouch]} {
            error "clock net [$input getName] has [llength [net_loads $input]] loads and no driver that can be split"
        }
        split_driver $block $parent
    }
}

set split_count 0
set split 0
foreach net [clock_tree_nets $block $clock_port] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} continue
    if {[distance_to_box $driver $arbiter_box] > $arbiter_radius + $arbiter_guard} continue
    if {[llength [net_loads $net]] <= $arbiter_leaf_fanout} continue
    split_driver $block $driver
    incr split
}
puts "clock leaves beside the arbiter: $split split"

# UNGATED LEAVES BESIDE THE ARBITER
# A flop that the ECO adds must take every clock edge, so it can only join a leaf with no clock
# gate between it and the port. At least two such leaves near the arbiter keep room for the
# ECO's flops. Where fewer are found, the nearest ungated leaf is split, its half nearest the
# arbiter moving to a copy placed inside the guarded radius; a leaf farther out than twice the
# radius is not taken, because its sinks would hang on a long wire.
set ungated_leaves_wanted 2
set ungated_leaf_reach [expr {2 * $arbiter_radius}]

# Leaves reached from the port through repeaters alone, as {net driver distance sinks}, nearest first.
proc ungated_leaves {block port box} {
    set leaves {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [[cell_output $inst] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::clock_gate_cell} {
                incr sinks
            }
        }
        set driver [net_driver $net]
        if {$sinks && $driver ne "NULL" && [is_repeater $driver]} {
            lappend leaves [list $net $driver [distance_to_box $driver $box] $sinks]
        }
    }
    lsort -real -index 2 $leaves
}
proc free_ungated_leaves {block port box} {
    lmap leaf [ungated_leaves $block $port $box] {
        lassign $leaf net driver distance sinks
        if {$distance <= $::arbiter_radius - $::arbiter_guard && $sinks <= $::arbiter_leaf_fanout} { set leaf } else continue
    }
}

set free [free_ungated_leaves $block $clock_port $arbiter_box]
set made 0
while {[llength $free] < $ungated_leaves_wanted} {
    set candidate {}
    foreach leaf [ungated_leaves $block $clock_port $arbiter_box] {
        lassign $leaf net driver distance sinks
        if {$sinks >= 2 && ![$driver isDoNotTouch]} { set candidate $leaf; break }
    }
    if {![llength $candidate] || [lindex $candidate 2] > $ungated_leaf_reach} {
        error "[llength $free] ungated clock leaves within [expr {$arbiter_radius - $arbiter_guard}] um of the arbiter, $ungated_leaves_wanted wanted,\
               and no ungated leaf within $ungated_leaf_reach um to split"
    }
    if {[incr made] > 4 * $ungated_leaves_wanted} { error "ungated clock leaves beside the arbiter: $made splits gave [llength $free]" }
    split_driver $block [lindex $candidate 1] $arbiter_box [expr {$arbiter_radius - $arbiter_guard}]
    set free [free_ungated_leaves $block $clock_port $arbiter_box]
}
puts "ungated clock leaves beside the arbiter: [llength $free] with room, $made made by splitting"

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose

# The legalizer may have moved a leaf driver across either limit.
set crowded {}
foreach net [clock_tree_nets $block $clock_port] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} continue
    set loads [net_loads $net]
    set sinks [lmap iterm $loads { if {[is_repeater [$iterm getInst]] || [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} continue else { set iterm } }]
    if {[llength $sinks] && [llength $loads] > $arbiter_leaf_fanout && [distance_to_box $driver $arbiter_box] <= $arbiter_radius} {
        lappend crowded [$net getName]
    }
}
if {[llength $crowded]} { error "after legalizing, clock leaves within $arbiter_radius um of the arbiter over $arbiter_leaf_fanout sinks: $crowded" }
set free [free_ungated_leaves $block $clock_port $arbiter_box]
if {[llength $free] < $ungated_leaves_wanted} {
    error "after legalizing, [llength $free] ungated clock leaves within [expr {$arbiter_radius - $arbiter_guard}] um of the arbiter,\
           $ungated_leaves_wanted wanted"
}
foreach leaf [lrange $free 0 [expr {$ungated_leaves_wanted - 1}]] {
    lassign $leaf net driver distance sinks
    puts [format "ungated leaf %s: %d sinks, driver %s %.1f um from the arbiter" [$net getName] $sinks [$driver getName] $distance]
}

# KEEP THE TREES
# Later timing repair would resize and regroup the tree's cells and undo the leaf limits
# beside the arbiter, so all three trees are kept as built.
set tree_cells_built {}
foreach net [clock_tree_nets $block $clock_port] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_repeater $driver]} { lappend tree_cells_built [$driver getName] }
}
set_dont_touch [concat $tree_cells_built $scan_tree $reset_tree]

# Repair counts the nets ahead of reset pins as open to noise from switching neighbours, and
# buffers the long upper nets of the reset tree again until it is a chain of ten levels. Its
# nets are kept as well, from the gate after the synchronizer on.
set reset_nets [list [$reset_source getName]]
foreach name $reset_tree { lappend reset_nets [[[cell_output [$block findInst $name]] getNet] getName] }
set_dont_touch [get_nets $reset_nets]
puts "kept: [llength $tree_cells_built] clock tree cells, [llength $scan_tree] scan enable tree cells,\
      [llength $reset_tree] reset tree cells and [llength $reset_nets] nets"

# REPORTS
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt
report_cts -out_file $reports/cts_tree.txt
report_scenes $reports/cts_slack.txt

write_db $::env(FLOW_DB_OUT)
