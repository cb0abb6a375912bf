source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] clock_top.tcl]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# CLOCK GATES
# The placer leaves a gate near its enable logic, up to 580 um from the registers that it
# clocks, and that wire made the gated branches the latest sinks of the tree. Each gate moves
# to the centre of its registers, since its enable has over 2 ns of slack.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set output [[cell_output $inst] getNet]
    set centres [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { iterm_centre $iterm } else continue }]
    if {[llength $centres]} {
        set x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
        set y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    }
}

# CLOCK SINKS
# Every pin on the clock net: register and SRAM clock pins, and the gates, each weighted by the
# registers below it.
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks {}
foreach iterm [net_loads $clock_net] {
    set inst [$iterm getInst]
    set weight 1
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        set weight [llength [lindex [tree_loads [[cell_output $inst] getNet]] 0]]
    }
    lassign [iterm_centre $iterm] x y
    # An SRAM's clock pin stands on its pin edge, far from the macro's centre.
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list [um $x] [um $y] $weight $iterm]
}
puts "clock sinks: [llength $sinks] pins, weight [weight_of $sinks]"

# SAMPLE CHANNEL
# A tree net from the core would run round a sample bank beside the sample inputs, so the
# registers in the channel between the banks get a tap of their own at its east mouth.
set odd_bank [box_um [[find_macro $block [lindex $sample_banks 1]] getBBox]]
set even_bank [box_um [[find_macro $block [lindex $sample_banks 0]] getBBox]]
set channel [list 0 [lindex $odd_bank 3] [expr {max([lindex $odd_bank 2], [lindex $even_bank 2]) + $macro_halo}] [lindex $even_bank 1]]
set mouth [list [expr {[lindex $channel 2] + $tap_margin}] [expr {([lindex $channel 1] + [lindex $channel 3]) / 2}]]

# PILOT RING CHANNEL
# The gap between two pilot ring banks lies inside both banks' halos, and a net from a node
# south of the ring reached the channel between the bank rows through it. The channel's sinks
# are fed from its two mouths instead: the registers and SRAM clock pins of each half by a tap
# at its mouth, and the gates of each half by a node there. The gates in the sample channel
# get a node at its mouth too, so that no net of the designed top enters a channel.
set pilot_boxes [lsort -real -index 1 [lmap pattern $pilot_banks { box_um [[find_macro $block $pattern] getBBox] }]]
set pilot_x0 [tcl::mathfunc::min {*}[lmap box $pilot_boxes { lindex $box 0 }]]
set pilot_x1 [tcl::mathfunc::max {*}[lmap box $pilot_boxes { lindex $box 2 }]]
set pilot_y0 [lindex $pilot_boxes 0 3]
set pilot_y1 [lindex $pilot_boxes end 1]
set pilot_gap [expr {([lindex [lsort -real -index 0 [lrange $pilot_boxes 0 1]] 0 2] + [lindex [lsort -real -index 0 [lrange $pilot_boxes 0 1]] 1 0]) / 2}]
set mouths [list west [list [expr {$pilot_x0 - $macro_halo - $tap_margin}] [expr {($pilot_y0 + $pilot_y1) / 2}]] \
                       east [list [expr {$pilot_x1 + $macro_halo + $tap_margin}] [expr {($pilot_y0 + $pilot_y1) / 2}]] \
                       sample $mouth]
proc pilot_side {x y} {
    if {$x <= $::pilot_x0 || $x >= $::pilot_x1 || $y <= $::pilot_y0 - $::macro_halo || $y >= $::pilot_y1 + $::macro_halo} { return "" }
    expr {$x < $::pilot_gap ? "west" : "east"}
}

# LOAD POINTS
# Points are {x y weight pins kind}: a free register, a gate weighted by its registers, or the
# channel's registers as one point at the mouth.
set points {}
set channel_pins {}
set mouth_points [dict create west {} east {} sample {}]
set gate_points {}
foreach sink $sinks {
    lassign $sink x y weight iterm
    lassign $channel x0 y0 x1 y1
    set side [pilot_side $x $y]
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
        set point [list $x $y $weight [list $iterm] [expr {$weight > $leaf_fanout * $leaf_fanout ? "large" : "gate"}]]
        lappend gate_points $point
        if {$side ne ""} {
            dict lappend mouth_points $side $point
        } elseif {$x < $x1 && $y > $y0 && $y < $y1} {
            dict lappend mouth_points sample $point
        } else {
            lappend points $point
        }
    } elseif {$side ne ""} {
        dict lappend mouth_points $side [list $x $y 1 [list $iterm] free]
    } elseif {$x < $x1 && $y > $y0 && $y < $y1} {
        lappend channel_pins $iterm
    } else {
        lappend points [list $x $y 1 [list $iterm] free]
    }
}
if {[llength $channel_pins]} { lappend points [list {*}$mouth [llength $channel_pins] $channel_pins channel] }

# TOP
# The load is cut in two levels of regions of equal weight: a branch buffer at the centre of
# each of the first, a node buffer at the centre of each of the second. In a node's region the
# free registers are cut into taps of at most tap_size registers, each cut again where it
# spans a macro, and the tree builder builds below every tap. A node drives its taps and its
# region's gates, so that a gate stands where a free register's tree begins. A gate with more
# than one full leaf level below it is driven a level higher, from its branch, since its
# branch is a level deeper. Every buffer stands at its loads' centre, clear of the macros and
# their halos.
set core [box_um [$block getCoreArea]]
set pin_box [box_um [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]]
set trunk_x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
set trunk_y [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
set keep_out [keep_out_boxes $block [expr {$macro_halo + $tap_margin}]]
# A buffer at the centre of loads round the sample banks or the pilot ring could land in a
# channel, and its wires would then run along the banks' halos, so each group of banks is kept
# out as a whole, channel included.
set margin [expr {$macro_halo + $tap_margin}]
foreach patterns [list $sample_banks $pilot_banks] {
    set group [lmap pattern $patterns { box_um [[find_macro $block $pattern] getBBox] }]
    lappend keep_out [list [expr {[tcl::mathfunc::min {*}[lmap box $group { lindex $box 0 }]] - $margin}] \
                           [expr {[tcl::mathfunc::min {*}[lmap box $group { lindex $box 1 }]] - $margin}] \
                           [expr {[tcl::mathfunc::max {*}[lmap box $group { lindex $box 2 }]] + $margin}] \
                           [expr {[tcl::mathfunc::max {*}[lmap box $group { lindex $box 3 }]] + $margin}]]
}
set cut_boxes [keep_out_boxes $block 0]
set taps {}
set nodes {}
set branches {}
dict for {side loads} $mouth_points {
    if {![llength $loads]} continue
    set at [dict get $mouths $side]
    set node_loads [of_kind $loads {gate large}]
    set free [of_kind $loads free]
    if {[llength $free]} {
        set count [expr {([llength $free] + $tap_size - 1) / $tap_size}]
        foreach piece [bisect $free $count] {
            set tap [buffer_over clk_tap_[llength $taps] $tap_cell $piece "" [clear_of $at $keep_out]]
            lappend taps [lindex $tap 5]
            lappend node_loads $tap
        }
    }
    set node [buffer_over clk_node_[llength $nodes] $node_cell $node_loads "" [clear_of $at $keep_out]]
    lappend nodes [lindex $node 5]
    lappend points [list {*}$at [weight_of $loads] [lindex $node 3] mouth [lindex $node 5]]
}
foreach quadrant [bisect $points $branch_regions] {
    set branch_loads [concat [of_kind $quadrant large] [lmap point [of_kind $quadrant mouth] { list {*}[lrange $point 0 1] 1 [lindex $point 3] buffer [lindex $point 5] }]]
    foreach region [bisect [of_kind $quadrant {free gate channel}] $node_regions] {
        set node_loads [of_kind $region gate]
        foreach point [of_kind $region channel] {
            set tap [buffer_over clk_tap_[llength $taps] $tap_cell [list $point]]
            lappend taps [lindex $tap 5]
            lappend node_loads $tap
        }
        set free [of_kind $region free]
        if {[llength $free]} {
            set count [expr {([llength $free] + $tap_size - 1) / $tap_size}]
            foreach piece [split_at_macro_boxes [bisect $free $count] $cut_boxes] {
                set tap [buffer_over clk_tap_[llength $taps] $tap_cell $piece]
                lappend taps [lindex $tap 5]
                lappend node_loads $tap
            }
        }
        foreach group [fanout_groups $node_loads $leaf_fanout $node_span] {
            set node [buffer_over clk_node_[llength $nodes] $node_cell $group]
            lappend nodes [lindex $node 5]
            lappend branch_loads $node
        }
    }
    foreach group [fanout_groups $branch_loads $leaf_fanout $branch_span] {
        set branch [buffer_over clk_branch_[llength $branches] $branch_cell $group $trunk_reach]
        lappend branches [lindex $branch 5]
    }
}
set gate_sinks [lmap point [of_kind $gate_points gate] { list {*}[lrange $point 0 2] [lindex $point 3 0] }]
set large_gates [lmap point [of_kind $gate_points large] { list {*}[lrange $point 0 2] [lindex $point 3 0] }]

# TRUNK
# The branches are shared out by the wire that each trunk buffer then drives, not by place
# alone: a cut by place can give one buffer two branches on opposite sides of the core centre.
set trunks {}
set branch_points [lmap branch $branches { list {*}[lmap value [iterm_centre [cell_input $branch]] { um $value }] 1 [cell_input $branch] }]
foreach group [wire_groups [list $trunk_x $trunk_y] $branch_points $trunk_count] {
    set offset [expr {([llength $trunks] - ($trunk_count - 1) / 2.0) * $trunk_spacing}]
    lappend trunks [add_buffer clk_trunk_[llength $trunks] $trunk_cell [list [expr {$trunk_x + $offset}] $trunk_y] $clock_net \
        [lmap member $group { lindex $member 3 }]]
}

# GATED BRANCHES
# Each gate drives a tree of its own, built by location: leaves of eight registers and, below
# a large gate, one level of buffers above them, under a root buffer beside the gate. The tree
# builder's clustering put one level more than that below every gate.
set saved_cells [list $fanout_tree_cells $fanout_tree_upper_cells $fanout_tree_upper_wire_factor]
set fanout_tree_cells $gate_tree_cells
set fanout_tree_upper_wire_factor $fanout_tree_wire_factor
set fanout_tree_upper_cells $gate_tree_upper_cells
set gate_trees {}
foreach sink [concat $gate_sinks $large_gates] {
    set gate [[lindex $sink 3] getInst]
    # A large gate's root buffer drives its mid level over long wires, and gets a large cell.
    set fanout_tree_upper_cells [expr {$sink in $large_gates ? $large_gate_tree_upper_cells : $gate_tree_upper_cells}]
    set base [string map {\\ {} [ _ ] _} [$gate getName]]
    lappend gate_trees {*}[build_fanout_tree $block [[cell_output $gate] getNet] ${base}_gclk $gate_tree_cells $leaf_fanout]
}
lassign $saved_cells fanout_tree_cells fanout_tree_upper_cells fanout_tree_upper_wire_factor

# ROOT
# The root buffer beside the pin is small, so that the pin shows a chip's clock driver a small
# load, and drives the trunk straight up to the core centre.
set root [add_buffer clk_root $root_cell [list $trunk_x [expr {[lindex $core 1] + $tap_margin}]] $clock_net [lmap trunk $trunks { cell_input $trunk }]]
foreach inst [concat [list $root] $trunks] { fix_on_site $inst }
set top_cells [concat [list $root] $trunks $branches $nodes $taps]
set top_nets [concat [list $clock_net] [lmap inst [lrange $top_cells 0 end-[llength $taps]] { [cell_output $inst] getNet }]]
foreach sink [concat $gate_sinks $large_gates] { lappend top_nets [[cell_output [[lindex $sink 3] getInst]] getNet] }
foreach name $gate_trees { lappend top_nets [[cell_output [$block findInst $name]] getNet] }
set_dont_touch [concat [lmap inst $top_cells { $inst getName }] $gate_trees]
set_dont_touch [get_nets [lmap net $top_nets { $net getName }]]
detailed_placement

# TOP WIRES
# The nets from the root to the nodes run up to 700 um, so they are routed at double width and
# spacing, which halves their resistance and keeps neighbours off them.
create_ndr -name clock_top -width *2 -spacing *2
foreach inst [concat [list $root] $trunks $branches $nodes] {
    assign_ndr -ndr clock_top -net [[[cell_output $inst] getNet] getName]
}
puts "clock top: [llength $taps] taps, [llength $nodes] nodes, [llength $branches] branches, [llength $trunks] trunk buffers"

# TREE
# The edges inside the tree are held below the 150 ps clock slew limit with room for the wires
# that routing adds.
set_max_transition $tree_slew -clock_path [all_clocks]
set_cts_config -buf_list $tree_cells -root_buf $tree_root_cell
clock_tree_synthesis -sink_clustering_size $leaf_fanout {*}$::env(FLOW_CTS_ARGS)

# CLOCK NETS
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

# BALANCE
# The builder balances the trees below the taps among themselves but not against the gates'
# branches, and a tap with few registers gets a shallow tree. Each round adds a pad buffer
# ahead of every tap, gate or SRAM clock pin whose earliest sink arrives more than the skew aim
# before the latest sink of all. A pad is sized for the difference, and one that brings its own
# latest sink within the pad margin of that is taken out again. A margin of 0.03 ns, tried with
# two trunk buffers, gave the release placement 217 ps of skew against 178 ps without it. An SRAM's clock pin counts alone, because the
# builder puts it high in its tap's tree, and the SRAMs are padded after the taps and gates.
estimate_parasitics -placement
set branch_heads [concat $taps [lmap sink [concat $gate_sinks $large_gates] { [lindex $sink 3] getInst }]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *_CLK [[$iterm getMTerm] getName]]
            && abs([lindex [head_arrival $iterm] 0]) < 1e6} {
            lappend branch_heads $iterm
        }
    }
}
set pads {}
set sram_heads [lmap head $branch_heads { if {[string match *dbITerm* $head]} { set head } else continue }]
set rounds [concat [lrepeat $pad_rounds [lrange $branch_heads 0 end-[llength $sram_heads]]] [lrepeat $pad_rounds $sram_heads]]
for {set round 0} {$round < [llength $rounds]} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap head $branch_heads { head_arrival $head }]
    set latest [tcl::mathfunc::max {*}[lmap range $arrivals { lindex $range 1 }]]
    set trials {}
    foreach head $branch_heads arrival $arrivals {
        if {$head ni [lindex $rounds $round]} continue
        set cell ""
        lassign $arrival early late
        foreach {candidate delay} $pad_cells { if {$latest - $late >= $delay} { set cell $candidate; break } }
        if {$cell eq "" || $latest - $early < $skew_aim} continue
        set input [pad_input $head]
        set name [expr {[string match *dbITerm* $head] ? "[[$head getInst] getName]_[[$head getMTerm] getName]" : [$head getName]}]
        if {[[[$input getInst] getMaster] isBlock]} {
            lassign [clear_of [lrange [box_um [$input getBBox]] 0 1] $keep_out] x y
        } else {
            lassign [lmap value [iterm_centre $input] { um $value }] x y
        }
        set pad [add_buffer [string map {\\ {} [ _ ] _} $name]_pad_$round $cell [list $x [expr {$y + 4.0 * $round}]] [$input getNet] [list $input]]
        lappend trials [list $head $pad]
    }
    estimate_parasitics -placement
    set kept {}
    foreach trial $trials {
        lassign $trial head pad
        if {[lindex [head_arrival $head] 1] > $latest - $pad_margin} { remove_pad $pad $head } else { lappend kept $trial }
    }
    # A round whose pads moved the latest branch later is taken back, and ends the balance.
    estimate_parasitics -placement
    set after [tcl::mathfunc::max {*}[lmap head $branch_heads { lindex [head_arrival $head] 1 }]]
    if {$after > $latest + 0.005} {
        foreach trial $kept { remove_pad [lindex $trial 1] [lindex $trial 0] }
        puts [format "balance round %d: latest sink %.3f ns rose to %.3f ns, round taken back" $round $latest $after]
        continue
    }
    lappend pads {*}[lmap trial $kept { lindex $trial 1 }]
    puts [format "balance round %d: latest sink %.3f ns, %d of %d pad buffers kept" $round $latest [llength $kept] [llength $trials]]
}
set_dont_touch [lmap pad $pads { $pad getName }]

# LEGALIZE
global_connect
detailed_placement

# SCAN ENABLE TREE
# scan_en is constant in both modes, so the timing repairs never balance it, and fan-out repair
# alone left a chain of some twenty buffers. It gets a tree of its own by location, which is
# kept from later repairs: they would shrink its untimed buffers and chain them again. It is
# built once the clock tree's cells are legal, which otherwise moved its buffers from their
# loads' centres and broke the transition limit on six of its pins.
set scan_tree [build_fanout_tree $block [[$block findBTerm $scan_enable] getNet] $scan_enable $fanout_tree_cells $scan_tree_fanout \
    $fanout_tree_root_reach]

# RESET TREE
# The synchronized reset is released at a clock edge and timed for recovery and removal, yet
# fan-out repair chained it like scan_en. It gets a tree by location too, rooted after the
# synchronizer's last flop, which keeps its cell. Its delay spends recovery slack at the slow
# corner and adds removal slack at the fast one.
set reset_source [reset_tree_source $block $reset_sync_output]
if {$reset_source eq "NULL"} { error "no loads on the synchronized reset after $reset_sync_output" }
set reset_tree [build_fanout_tree $block $reset_source rst_n_sync $fanout_tree_cells $reset_tree_fanout $fanout_tree_root_reach]

global_connect
detailed_placement
check_placement -verbose

# KEEP THE TREES
# Later timing repair would resize and regroup the tree's cells, so all three trees are kept
# as built.
set tree_cells_built {}
foreach net [clock_tree_nets $block $clock_port] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_repeater $driver]} { lappend tree_cells_built [$driver getName] }
}
set_dont_touch [concat $tree_cells_built $scan_tree $reset_tree]

# Repair counts the nets ahead of reset pins as open to noise from switching neighbours, and
# buffers the long upper nets of the reset tree again until it is a chain of ten levels. Its
# nets are kept as well, from the gate after the synchronizer on. The data transition limit
# made repair buffer a long scan enable net in the same way, so those nets are kept too.
set reset_nets [list [$reset_source getName]]
foreach name $reset_tree { lappend reset_nets [[[cell_output [$block findInst $name]] getNet] getName] }
set scan_nets [list [[[$block findBTerm $scan_enable] getNet] getName]]
foreach name $scan_tree { lappend scan_nets [[[cell_output [$block findInst $name]] getNet] getName] }
set_dont_touch [get_nets [concat $reset_nets $scan_nets]]
puts "kept: [llength $tree_cells_built] clock tree cells, [llength $scan_tree] scan enable tree cells,\
      [llength $reset_tree] reset tree cells and [llength $reset_nets] and [llength $scan_nets] nets"

# REPORTS
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt
report_cts -out_file $reports/cts_tree.txt
report_scenes $reports/cts_slack.txt

write_db $::env(FLOW_DB_OUT)
