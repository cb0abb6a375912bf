source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
source $::env(FLOW_ECO_PATCH)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
proc um {value} { expr {$value / double($::dbu)} }

# The database keeps the brackets of bus bits escaped; the patch and the patterns do not.
proc plain {name} { string map {\\ {}} $name }

proc net_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}
proc is_antenna {inst} { expr {[[$inst getMaster] getName] eq $::antenna_cell} }
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

# Clock leaves, as {net gate}: nets that drive registers, with the clock gate between them and
# the port, or an empty gate where the path passes only buffers and inverters.
proc clock_leaves {port} {
    set leaves {}
    set queue [list [list [[$::block findBTerm $port] getNet] ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gate
        set registers 0
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq $::clock_gate_cell} {
                set output [cell_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [$inst getName]] }
            } elseif {[is_repeater $inst]} {
                set output [cell_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $gate] }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves [list $net $gate] }
    }
    return $leaves
}

# Nets of a tree from a port, through every cell that is neither a register nor a macro.
proc tree_nets {port} {
    set nets {}
    set queue [list [[$::block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || ![is_repeater $inst]} continue
            set output [cell_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $nets
}

# BASE
# Fill is taken out first, so that the new cells find free sites. Every other cell's place is
# kept, to count what the ECO moved.
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
global_route -start_incremental

# CELLS OF THE CHANGE
proc cells_matching {patterns} {
    set found {}
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst; break }
        }
    }
    return $found
}
proc box_of {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
set arbiter [cells_matching [list $arbiter_cells]]
set word_register [cells_matching $word_register_cells]
set spares {}
foreach inst [cells_matching $spare_gate_cells] {
    if {[string match $spare_tie_cells [$inst getName]]} continue
    set output [cell_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { error "spare [$inst getName] drives a net already" }
    lappend spares $inst
}
foreach {name list} [list arbiter $arbiter "word register" $word_register spares $spares] {
    if {![llength $list]} { error "no cells of the $name" }
}
set arbiter_box [box_of $arbiter]
lassign [box_of [concat $arbiter $word_register $spares]] x0 y0 x1 y1
set margin [expr {round($eco_area_margin * $dbu)}]
set eco_area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco: [llength $arbiter] arbiter cells, [llength $word_register] word register cells, [llength $spares] spares,\
      area ([um [lindex $eco_area 0]] [um [lindex $eco_area 1]]) to ([um [lindex $eco_area 2]] [um [lindex $eco_area 3]])"

# NEW CELLS
# Nets and cells of the revised cones, as the patch gives them; registers become scan flops.
set touched [dict create]
foreach name $eco_nets { odb::dbNet_create $block $name }
set new_cells {}
foreach item $eco_cells {
    lassign $item name master_name
    if {$name in $eco_registers} { set master_name [dict get $scan_cell_map $master_name] }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
set tie_count 0
proc tie_net {value} {
    set cell [expr {$value ? $::tie_high_cell : $::tie_low_cell}]
    set tie [odb::dbInst_create $::block [$::db findMaster $cell] eco_tie_[incr ::tie_count]]
    set net [odb::dbNet_create $::block eco_tie_${::tie_count}_net]
    [cell_output $tie] connect $net
    lappend ::new_cells $tie
    return $net
}
proc net_or_tie {name} {
    if {$name in {const0 const1}} { return [tie_net [string index $name end]] }
    find_net $name
}
foreach item $eco_pins {
    lassign $item name pin net_name
    set net [net_or_tie $net_name]
    [[find_inst $name] findITerm $pin] connect $net
    dict set touched [plain [$net getName]] 1
}

# MOVED PINS
# Each pin is checked to sit on the net that the patch was worked out from.
set from_nets {}
foreach item $eco_moves {
    lassign $item name pin from to
    set iterm [[find_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [plain [$net getName]] ne $from} { error "$name/$pin is not on $from" }
    $iterm disconnect
    set target [net_or_tie $to]
    $iterm connect $target
    lappend from_nets $from
    dict set touched $from 1
    dict set touched [plain [$target getName]] 1
}
puts "eco: [llength $eco_cells] cells and [llength $eco_nets] nets added, [llength $eco_moves] pins moved"

# PLACES
# A new cell starts at the median of the pins that its nets join, which is shortest for the
# wires as a star, in a few rounds, since the new cells join one another.
proc pull_of {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lappend points [iterm_centre $other]
        }
    }
    if {![llength $points]} { return {} }
    set half [expr {[llength $points] / 2}]
    list [lindex [lsort -integer [lmap point $points { lindex $point 0 }]] $half] \
         [lindex [lsort -integer [lmap point $points { lindex $point 1 }]] $half]
}
proc place_new {cells rounds} {
    set placed [dict create]
    foreach inst [$::block getInsts] {
        if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set pull [pull_of $inst $placed]
            if {![llength $pull]} continue
            lassign $pull x y
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
place_new $new_cells 4

# SPARES
# A new gate with a free spare of its own cell nearby takes the spare's place in the netlist;
# the spare's tie cell then drives nothing and goes.
set on_spares 0
set spare_ties 0
set reach [expr {round($spare_reach * $dbu)}]
foreach inst $new_cells {
    set master [$inst getMaster]
    set here [iterm_centre [cell_output $inst]]
    set best {}
    foreach spare $spares {
        if {[$spare getMaster] ne $master} continue
        set gap [distance [iterm_centre [cell_output $spare]] $here]
        if {$gap <= $reach && (![llength $best] || $gap < [lindex $best 0])} { set best [list $gap $spare] }
    }
    if {![llength $best]} continue
    set spare [lindex $best 1]
    set spares [lsearch -all -inline -not -exact $spares $spare]
    set tie_nets {}
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            lappend tie_nets $net
            $net setDoNotTouch 0
            set tie [net_driver $net]
            if {$tie ne "NULL"} { $tie setDoNotTouch 0 }
        }
        $iterm disconnect
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$spare findITerm $pin] connect $net
    }
    puts "eco: [$inst getName] ([$master getName]) on [$spare getName]"
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $tie_nets] {
        if {[llength [net_loads $net]]} continue
        set tie [net_driver $net]
        odb::dbNet_destroy $net
        if {$tie ne "NULL"} { odb::dbInst_destroy $tie; incr spare_ties }
    }
    incr on_spares
}
place_new $new_cells 4
puts "eco: $on_spares gates on spares, [llength $new_cells] cells at free sites"

# A gate whose nets reach far out of the channel (the reader at its east mouth) would be pulled
# out of the ECO area, so it is held at the area's nearest edge, a few sites inside.
set inset [expr {round(5.0 * $dbu)}]
lassign $eco_area x0 y0 x1 y1
set held 0
foreach inst $new_cells {
    if {[[$inst getMaster] getName] in [list $tie_low_cell $tie_high_cell] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, $x0 + $inset), $x1 - $inset - [[$inst getMaster] getWidth])}]
    set inside_y [expr {min(max($y, $y0 + $inset), $y1 - $inset - [[$inst getMaster] getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr held
    }
}
puts "eco: $held cells held inside the ECO area"

# NEW REGISTERS
# Each goes on the nearest ungated clock leaf within reach of the arbiter that has room for it,
# and on the scan enable leaf nearest to it. It joins the scan chain between the two neighbouring
# flops that it lengthens least. A leaf behind a clock gate is never taken: the flop would miss
# every edge while that gate is closed, and the stall counter's gate never opens in the revision.
proc centre_of_inst {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance_to_box {point box} {
    lassign $box x0 y0 x1 y1
    lassign $point x y
    expr {hypot(max(0, max($x0 - $x, $x - $x1)), max(0, max($y0 - $y, $y - $y1)))}
}
set scan_masters [dict values $scan_cell_map]
foreach name $eco_registers {
    set flop [find_inst $name]
    set here [centre_of_inst $flop]

    set best {}
    set gated_skipped 0
    foreach item [clock_leaves $clock_port] {
        lassign $item net gate
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater $driver]} continue
        set sinks [llength [net_loads $net]]
        if {$sinks >= $leaf_fanout} continue
        if {[um [distance_to_box [centre_of_inst $driver] $arbiter_box]] > $arbiter_radius} continue
        if {$gate ne ""} { incr gated_skipped; continue }
        set gap [distance [centre_of_inst $driver] $here]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $net $sinks] }
    }
    if {![llength $best]} {
        error "no ungated clock leaf within $arbiter_radius um of the arbiter has room for $name ($gated_skipped gated leaves with room)"
    }
    lassign $best gap leaf sinks
    [$flop findITerm CLK] connect $leaf
    dict set touched [plain [$leaf getName]] 1
    puts "eco: $name on ungated clock leaf [$leaf getName] driven by [[net_driver $leaf] getName], now [expr {$sinks + 1}] sinks,\
          [format %.1f [um $gap]] um away; $gated_skipped gated leaves with room passed over"

    set best {}
    foreach net [tree_nets $scan_enable] {
        set loads [net_loads $net]
        if {[llength $loads] >= $scan_tree_fanout} continue
        if {![llength [lmap iterm $loads { if {[[[$iterm getInst] getMaster] getName] in $scan_masters} { set iterm } else continue }]]} continue
        set gap [distance [centre_of_inst [net_driver $net]] $here]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
    if {![llength $best]} { error "no scan enable leaf has room for $name" }
    set enable [lindex $best 1]
    [$flop findITerm SCE] connect $enable
    dict set touched [plain [$enable getName]] 1

    set best {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters || $inst eq $flop} continue
        set data [[$inst findITerm SCD] getNet]
        if {$data eq "NULL"} continue
        set before [net_driver $data]
        if {$before eq "NULL" || [[$before getMaster] getName] ni $scan_masters} continue
        set a [centre_of_inst $before]
        set b [centre_of_inst $inst]
        set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $before $inst $data] }
    }
    if {![llength $best]} { error "no scan chain for $name" }
    lassign $best cost before after data
    set output [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $data
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect $output
    dict set touched [plain [$data getName]] 1
    dict set touched [plain [$output getName]] 1
    puts "eco: $name on the scan chain between [$before getName] and [$after getName]"
}

# DEAD CELLS
# Cells behind the moved pins that drive nothing any more go, with the antenna diodes of their
# nets. The count must match the patch's.
set swept {}
set queue $from_nets
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [net_loads $net]
    if {[llength [lmap iterm $loads { if {[is_antenna [$iterm getInst]]} continue else { set iterm } }]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [plain [[$iterm getNet] getName]] }
    }
    foreach iterm $loads {
        lappend swept [plain [[$iterm getInst] getName]]
        odb::dbInst_destroy [$iterm getInst]
    }
    lappend swept [plain [$driver getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict unset touched $name
    foreach input $inputs { dict set touched $input 1 }
    lappend queue {*}$inputs
}
set expected [lsort $eco_dead]
set missing [lmap name $expected { if {$name in $swept} continue else { set name } }]
set extra [lmap name $swept { if {$name in $expected} continue else { set name } }]
if {[llength $missing] || [llength $extra]} {
    error "dead cells differ from the patch: not swept [lrange $missing 0 4], swept besides [lrange $extra 0 4]"
}
puts "eco: [llength $swept] dead cells removed"

# LEGALIZE
# Only the new cells move: every other cell is locked for the legalizer, then set back.
global_connect
set new_names [lmap inst $new_cells { $inst getName }]
foreach inst $new_cells {
    if {![$inst isPlaced]} { error "[$inst getName] has no connected neighbour to be placed by" }
}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
# Tie cells stand beside the pins that they hold, which may lie outside the area (the stall
# counter's increment is held low in tcr_cfg).
lassign $eco_area x0 y0 x1 y1
foreach inst $new_cells {
    if {[[$inst getMaster] getName] in [list $tie_low_cell $tie_high_cell]} continue
    lassign [centre_of_inst $inst] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        error "[$inst getName] landed at ([um $x] [um $y]), outside the ECO area"
    }
}

# COUNTS
set moved 0
set added 0
dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $record x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { incr moved }
}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} { incr added }
}
set removed [expr {[llength $swept] + $spare_ties}]
puts "eco: $added cells added, $removed removed ($spare_ties spare ties among them), $moved moved"

# ROUTE
# The wires of every net whose pins changed go, and only those nets are routed again.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
if {[check_antennas -report_file $reports/eco_route_antenna.txt]} {
    repair_antennas $antenna_cell
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
    check_antennas -report_file $reports/eco_route_antenna.txt
}

set out [open $reports/eco_route.txt w]
puts $out "cells_added $added\ncells_removed $removed\ncells_moved $moved\nnets_rerouted $rerouted\ngates_on_spares $on_spares"
close $out

# The nets that the ECO touched, for its timing repair.
set out [open $::env(FLOW_ECO_NETS_OUT) w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out
write_db $::env(FLOW_DB_OUT)
