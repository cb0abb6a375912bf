source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# SCAN ENABLE TREE
# scan_en is constant in both modes, so the timing repairs never balance it, and fan-out repair
# alone left a chain of some twenty buffers. It gets a tree of its own by location, which is
# kept from later repairs: they would shrink its untimed buffers and chain them again.
set scan_tree [build_fanout_tree $block $scan_enable $scan_tree_cells $scan_tree_fanout]

# CLOCK GATE BUFFERS
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set output [[cell_output $inst] getNet]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $gate_buffer_cell -net [$output getName] -location [list [um $x] [um $y]] \
        -buffer_name [$inst getName]_gclk_buffer -net_name [$inst getName]_gclk_net]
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
# parent that is then over the limit is split the same way.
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

proc split_driver {block inst} {
    set input [[cell_input $inst] getNet]
    set output [[cell_output $inst] getNet]
    set loads [lsort -integer -index 1 [lmap iterm [net_loads $output] { list $iterm {*}[iterm_centre $iterm] }]]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [$inst getName]_split[incr ::split_count]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [centre_of [lmap load $moved { lrange $load 1 2 }]] x y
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
    if {[distance_to_box $driver $arbiter_box] > $arbiter_radius} continue
    if {[llength [net_loads $net]] <= $arbiter_leaf_fanout} continue
    split_driver $block $driver
    incr split
}
puts "clock leaves beside the arbiter: $split split"

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose

# KEEP THE TREES
# Later timing repair would resize and regroup the tree's cells and undo the leaf limits
# beside the arbiter, so both trees are kept as built.
set tree_cells_built {}
foreach net [clock_tree_nets $block $clock_port] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_repeater $driver]} { lappend tree_cells_built [$driver getName] }
}
set_dont_touch [concat $tree_cells_built $scan_tree]
puts "kept: [llength $tree_cells_built] clock tree cells, [llength $scan_tree] scan enable tree cells"

# REPORTS
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt
report_cts -out_file $reports/cts_tree.txt
report_scenes $reports/cts_slack.txt

write_db $::env(FLOW_DB_OUT)
