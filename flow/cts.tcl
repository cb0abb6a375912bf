source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# CLOCK GATE BUFFERS
# The placer leaves a gate near its enable logic, up to 580 um from the registers that it
# clocks, and that wire made the gated branches the latest sinks of the tree. Each gate moves
# to the centre of its registers, since its enable has over 2 ns of slack, and its buffer
# stands beside it. The gates move before the scan enable tree is built, whose leaves are sized
# for the wire to their loads where they stand.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set output [[cell_output $inst] getNet]
    set centres [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { iterm_centre $iterm } else continue }]
    if {[llength $centres]} {
        set x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
        set y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    }
    lassign [$inst getLocation] x y
    # A gate inside a generate loop has an escaped index in its name, which the extracted
    # parasitics would carry into a net name that the timer cannot match.
    set base [string map {\\ {} [ _ ] _} [$inst getName]]
    set buffer [insert_buffer -buffer_cell $gate_buffer_cell -net [$output getName] -location [list [um $x] [um $y]] \
        -buffer_name ${base}_gclk_buffer -net_name ${base}_gclk_net]
    lappend gated_nets [$output getName]
}
puts "clock gates: [llength $gated_nets] buffered"

# SCAN ENABLE TREE
# scan_en is constant in both modes, so the timing repairs never balance it, and fan-out repair
# alone left a chain of some twenty buffers. It gets a tree of its own by location, which is
# kept from later repairs: they would shrink its untimed buffers and chain them again.
set scan_tree [build_fanout_tree $block [[$block findBTerm $scan_enable] getNet] $scan_enable $fanout_tree_cells $scan_tree_fanout]

# RESET TREE
# The synchronized reset is released at a clock edge and timed for recovery and removal, yet
# fan-out repair chained it like scan_en. It gets a tree by location too, rooted after the
# synchronizer's last flop, which keeps its cell. Its delay spends recovery slack at the slow
# corner and adds removal slack at the fast one.
set reset_source [reset_tree_source $block $reset_sync_output]
if {$reset_source eq "NULL"} { error "no loads on the synchronized reset after $reset_sync_output" }
set reset_tree [build_fanout_tree $block $reset_source rst_n_sync $fanout_tree_cells $reset_tree_fanout]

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

# CLOCK NETS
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

# LEGALIZE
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
