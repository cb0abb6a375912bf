source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
source $::env(FLOW_ECO_PATCH)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
proc um {value} { format %.1f [expr {$value / double($::dbu)}] }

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
proc centre_of_inst {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# A pin's own shapes, so that an SRAM pin stands on the SRAM's edge and not at its centre.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} { return [centre_of_inst [$iterm getInst]] }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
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
proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] { if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue else { set iterm } }
}
proc touch {net} { dict set ::touched [plain [$net getName]] 1 }

# Spares, tie cells and their nets are dont_touch in the base. The flags are cleared while the
# ECO connects them and set again at the end, by name, since a net may be renamed or go.
set released [dict create]
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        set kind [expr {[string match *dbInst* $object] ? "inst" : "net"}]
        dict set ::released [list $kind [$object getName]] 1
    }
}
proc connect {iterm net} {
    release [$iterm getInst]
    release $net
    $iterm connect $net
    touch $net
}
proc disconnect {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    release [$iterm getInst]
    release $net
    $iterm disconnect
    touch $net
}

# Where a net comes from, through buffers and inverters: a port, or the output pin of the first
# other cell, with the number of inversions on the way. A clock gate is such a cell.
proc source_of {net} {
    set parity 0
    for {set step 0} {$step < 64} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $parity] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [list "undriven [plain [$net getName]]" $parity] }
        if {![is_repeater $driver]} {
            return [list "[plain [$driver getName]]/[[[cell_output $driver] getMTerm] getName]" $parity]
        }
        set parity [expr {$parity ^ [is_inverter $driver]}]
        set net [[cell_input $driver] getNet]
        if {$net eq "NULL"} { return [list "[plain [$driver getName]] without input" $parity] }
    }
    return [list "no source within 64 repeaters" $parity]
}

# BASE
# Every cell is recorded, so that the ECO can show it added, removed, moved or resized none.
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set touched [dict create]
global_route -start_incremental

# SPARES
# A spare gate is free while its output drives nothing, a spare flop while its D is tied (its
# output feeds the scan chain). Gates come from every spare group, flops only from the arbiter
# pool, whose flops sit on ungated leaves near the arbiter.
proc is_tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    expr {$driver ne "NULL" && [[$driver getMaster] getName] in [list $::tie_low_cell $::tie_high_cell]}
}
set free_gates [dict create]
set free_flops {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match $spare_cells_pattern $name] || [string match $spare_tie_pattern $name]} continue
    if {[string match $spare_flop_pattern $name]} {
        set data [$inst findITerm D]
        if {[string match $spare_pool_flop_pattern $name] && $data ne "NULL" && [is_tie_net [$data getNet]]} {
            lappend free_flops $inst
        }
        continue
    }
    set output [cell_output $inst]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [net_loads $net]] || [llength [$net getBTerms]])} continue
    dict lappend free_gates [[$inst getMaster] getName] $inst
}
# A fault run hides one kind, as a base whose pool lacks it.
if {[info exists ::env(FLOW_ECO_HIDE_KIND)]} { dict unset free_gates $::env(FLOW_ECO_HIDE_KIND) }
set pool_size [dict map {master list} $free_gates { llength $list }]
set pool_flops [llength $free_flops]
set pool_report [lmap master [lsort [dict keys $free_gates]] { format "%s %d" $master [llength [dict get $free_gates $master]] }]
puts "eco: free spares [join $pool_report {, }], [llength $free_flops] pool flops"

# PATCH CELLS
# Pins of each new cell, and the places that pull each net: the base pins that the patch moves
# onto it, and the drivers of the base nets that the new cells read.
set registers [lmap name $eco_registers { plain $name }]
set cell_master [dict create]
foreach item $eco_cells {
    lassign $item name master
    dict set cell_master $name $master
}
set cell_pins [dict create]
set net_cells [dict create]
foreach item $eco_pins {
    lassign $item name pin net_name
    dict lappend cell_pins $name [list $pin $net_name]
    dict lappend net_cells $net_name $name
}
set net_points [dict create]
foreach item $eco_moves {
    lassign $item name pin from to
    dict lappend net_points $to [pin_point [[find_inst $name] findITerm $pin]]
}
proc base_point {net_name} {
    if {$net_name in {const0 const1} || $net_name in $::eco_nets} { return {} }
    set net [find_net $net_name]
    set driver [net_driver $net]
    if {$driver ne "NULL"} { return [list [centre_of_inst $driver]] }
    set ports [$net getBTerms]
    if {![llength $ports]} { return {} }
    set box [[lindex $ports 0] getBBox]
    list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# EQUIVALENTS
proc nearest_gap {insts point} {
    tcl::mathfunc::min {*}[lmap inst $insts { distance [centre_of_inst $inst] $point }]
}
proc parts_within {parts point reach} {
    set need [dict create]
    foreach part $parts { dict incr need [lindex $part 0] }
    dict for {master count} $need {
        if {![dict exists $::free_gates $master]} { return 0 }
        set near [lmap inst [dict get $::free_gates $master] { if {[distance [centre_of_inst $inst] $point] <= $reach} { set inst } else continue }]
        if {[llength $near] < $count} { return 0 }
    }
    return 1
}
# The parts take the cell's nets by pin name; a name of the form @N is a net inside the cell.
proc split_cell {name master} {
    set pins [dict create {*}[concat {*}[dict get $::cell_pins $name]]]
    set inside [dict create]
    set parts {}
    set index 0
    foreach part [dict get $::spare_equivalents $master] {
        lassign $part part_master connections
        set part_name ${name}_part[incr index]
        dict set ::cell_master $part_name $part_master
        foreach {pin from} $connections {
            if {[string match @* $from]} {
                if {![dict exists $inside $from]} {
                    dict set inside $from ${name}_net[string range $from 1 end]
                    lappend ::eco_nets [dict get $inside $from]
                }
                set net_name [dict get $inside $from]
            } else {
                set net_name [dict get $pins $from]
            }
            dict lappend ::cell_pins $part_name [list $pin $net_name]
            dict lappend ::net_cells $net_name $part_name
        }
        lappend parts $part_name
    }
    foreach item [dict get $::cell_pins $name] {
        set net_name [lindex $item 1]
        dict set ::net_cells $net_name [lsearch -all -inline -not -exact [dict get $::net_cells $net_name] $name]
    }
    dict unset ::cell_master $name
    dict unset ::cell_pins $name
    return $parts
}
set reach [expr {round($eco_spare_reach * $dbu)}]

# WIRE LENGTH
# A wire between the two sides of an SRAM runs round the SRAM's nearer end, so the length that
# the mapping weighs adds that detour to the Manhattan distance.
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc wire_distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    set low_x [expr {min($ax, $bx)}]
    set high_x [expr {max($ax, $bx)}]
    set low_y [expr {min($ay, $by)}]
    set high_y [expr {max($ay, $by)}]
    set gap [expr {$high_x - $low_x + $high_y - $low_y}]
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$low_y < $y0 && $high_y > $y1 && $low_x > $x0 && $high_x < $x1} {
            incr gap [expr {2 * min($low_x - $x0, $x1 - $high_x)}]
        }
        if {$low_x < $x0 && $high_x > $x1 && $low_y > $y0 && $high_y < $y1} {
            incr gap [expr {2 * min($low_y - $y0, $y1 - $high_y)}]
        }
    }
    return $gap
}

# BUFFER TREES
# A base net reaches its loads through buffers and inverters, and every net of that tree behind
# an even number of inverters carries its value. A new cell reads the copy nearest to it. The
# walk stops at hold delay cells, at dead gates and at repeaters whose input the patch moves,
# since those no longer carry the base net's value.
set moved_pins [dict create]
foreach item $eco_moves { dict set moved_pins [plain [lindex $item 0]]/[lindex $item 1] 1 }
set dead_cells [dict create]
foreach name $eco_dead { dict set dead_cells [plain $name] 1 }
proc live_loads {net} {
    lmap iterm [net_loads $net] {
        set name [plain [[$iterm getInst] getName]]
        if {[dict exists $::dead_cells $name] || [dict exists $::moved_pins $name/[[$iterm getMTerm] getName]]} continue
        set iterm
    }
}
set tree_cache [dict create]
proc tree_nets {net} {
    set key [$net getName]
    if {[dict exists $::tree_cache $key]} { return [dict get $::tree_cache $key] }
    set seen [dict create $key 0]
    set nets [list $net]
    set todo [list [list $net 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item current parity
        foreach iterm [live_loads $current] {
            set inst [$iterm getInst]
            if {![is_repeater $inst] || [string match $::spare_cells_pattern [plain [$inst getName]]]} continue
            set next [[cell_output $inst] getNet]
            if {$next eq "NULL" || [llength [$next getBTerms]] || [dict exists $seen [$next getName]]} continue
            set next_parity [expr {$parity ^ [is_inverter $inst]}]
            dict set seen [$next getName] $next_parity
            if {!$next_parity} { lappend nets $next }
            lappend todo [list $next $next_parity]
        }
    }
    dict set ::tree_cache $key $nets
    return $nets
}
# The places where a tree net can be tapped: its driver or port, and its live loads.
proc net_places {net} {
    set points [lmap iterm [live_loads $net] { pin_point $iterm }]
    set driver [net_driver $net]
    if {$driver ne "NULL"} { lappend points [centre_of_inst $driver] }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}
proc tree_places {net_name} {
    if {[dict exists $::tree_place_cache $net_name]} { return [dict get $::tree_place_cache $net_name] }
    set points {}
    foreach net [tree_nets [find_net $net_name]] { lappend points {*}[net_places $net] }
    dict set ::tree_place_cache $net_name $points
    return $points
}
set tree_place_cache [dict create]

# A cell's pull: for each base net it reads, the places of that net's tree, of which the
# nearest counts; for each net of the patch, every moved pin on it and every other new cell
# already mapped, each of which counts.
proc cell_terms {name} {
    set terms {}
    foreach item [dict get $::cell_pins $name] {
        set net_name [lindex $item 1]
        if {$net_name in {const0 const1}} continue
        if {$net_name ni $::eco_nets} {
            set places [tree_places $net_name]
            if {[llength $places]} { lappend terms $places }
            continue
        }
        if {[dict exists $::net_points $net_name]} {
            foreach point [dict get $::net_points $net_name] { lappend terms [list $point] }
        }
        foreach other [dict get $::net_cells $net_name] {
            if {$other ne $name && [dict exists $::place_of $other]} { lappend terms [list [dict get $::place_of $other]] }
        }
    }
    return $terms
}
proc cost_at {point terms} {
    set cost 0
    foreach places $terms {
        incr cost [tcl::mathfunc::min {*}[lmap place $places { wire_distance $point $place }]]
    }
    return $cost
}
proc cheapest {candidates terms} {
    lindex [lsort -integer -index 0 [lmap inst $candidates { list [cost_at [centre_of_inst $inst] $terms] $inst }]] 0
}

# MAPPING
# The new cell with the most known neighbours goes first, onto the free spare of its own cell
# with the shortest wires to its pull; its spare's place is then known to the cells that share
# its nets. The median of the neighbours decides only whether a gate is split into its
# equivalent, and places a cell with no neighbour known. Nothing is edited until every cell has a spare, so a pool that runs out of a
# kind stops the ECO on an untouched database.
set mapped [dict create]
set place_of [dict create]
set pending [dict keys $cell_master]
set arbiter_points [lmap inst $free_flops { centre_of_inst $inst }]
while {[llength $pending]} {
    set best {}
    foreach name $pending {
        set points {}
        foreach item [dict get $cell_pins $name] {
            set net_name [lindex $item 1]
            lappend points {*}[base_point $net_name]
            if {[dict exists $net_points $net_name]} { lappend points {*}[dict get $net_points $net_name] }
            foreach other [dict get $net_cells $net_name] {
                if {$other ne $name && [dict exists $place_of $other]} { lappend points [dict get $place_of $other] }
            }
        }
        if {![llength $best] || [llength $points] > [llength [lindex $best 1]]} { set best [list $name $points] }
    }
    lassign $best name points
    if {![llength $points]} { set points $arbiter_points }
    set half [expr {[llength $points] / 2}]
    set target [list [lindex [lsort -integer [lmap point $points { lindex $point 0 }]] $half] \
                     [lindex [lsort -integer [lmap point $points { lindex $point 1 }]] $half]]

    set master [dict get $cell_master $name]
    if {$name in $registers} {
        if {![dict exists $scan_cell_map $master]} { error "eco: register $name is a $master, which has no scan form" }
        set master [dict get $scan_cell_map $master]
        set candidates [lmap inst $free_flops { if {[[$inst getMaster] getName] eq $master} { set inst } else continue }]
        set kind "$master pool flop"
    } else {
        set candidates [expr {[dict exists $free_gates $master] ? [dict get $free_gates $master] : {}}]
        set kind "$master spare"
    }

    # A gate whose kind has run out, or whose nearest spare is beyond the reach while its
    # equivalent's kinds lie within it, is split into that equivalent. A stronger size of a
    # kind has its smallest size as equivalent, on the same pins.
    if {$name ni $registers && ![dict exists $spare_equivalents $master]
        && [regexp {^(.*)_([0-9]+)$} $master -> stem strength] && $strength ne "1" && [$db findMaster ${stem}_1] ne "NULL"} {
        set pins [lmap mterm [[$db findMaster $master] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue else { list [$mterm getName] [$mterm getName] }
        }]
        dict set spare_equivalents $master [list [list ${stem}_1 [concat {*}$pins]]]
    }
    if {$name ni $registers && [dict exists $spare_equivalents $master]} {
        set gap [expr {[llength $candidates] ? [nearest_gap $candidates $target] : "none"}]
        if {$gap eq "none" || ($gap > $reach && [parts_within [dict get $spare_equivalents $master] $target $reach])} {
            set pending [lsearch -all -inline -not -exact $pending $name]
            lappend pending {*}[split_cell $name $master]
            puts "eco: $name ($master) split into [join [lmap part [dict get $spare_equivalents $master] { lindex $part 0 }] { and }],\
                  nearest $master [expr {$gap eq "none" ? "none free" : "[um $gap] um away"}]"
            continue
        }
    }
    if {![llength $candidates]} {
        set held [expr {$name in $registers ? $pool_flops : ([dict exists $pool_size $master] ? [dict get $pool_size $master] : 0)}]
        set stock [expr {$held ? "all $held of the base taken" : "the base holds none"}]
        error "eco: no free $kind left for $name ($stock); the ECO would have to add a cell"
    }
    set terms [cell_terms $name]
    if {[llength $terms]} {
        set spare [lindex [cheapest $candidates $terms] 1]
    } else {
        set spare [lindex [lsort -integer -index 0 [lmap inst $candidates { list [distance [centre_of_inst $inst] $target] $inst }]] 0 1]
    }
    if {$name in $registers} {
        set free_flops [lsearch -all -inline -not -exact $free_flops $spare]
    } else {
        dict set free_gates $master [lsearch -all -inline -not -exact [dict get $free_gates $master] $spare]
    }
    dict set mapped $name $spare
    dict set place_of $name [centre_of_inst $spare]
    set pending [lsearch -all -inline -not -exact $pending $name]
    puts "eco: $name ($master) on [plain [$spare getName]], [um [distance [centre_of_inst $spare] $target]] um from its pull"
}

# REFINEMENT
# Each cell in turn moves to the free spare of its kind that shortens its wires the most, now
# that every other cell has a place, until no cell moves.
for {set pass 1} {$pass <= $eco_refine_passes} {incr pass} {
    set moves 0
    foreach name [lsort [dict keys $mapped]] {
        set spare [dict get $mapped $name]
        set master [[$spare getMaster] getName]
        set terms [cell_terms $name]
        if {![llength $terms]} continue
        set now [cost_at [centre_of_inst $spare] $terms]
        if {$name in $registers} {
            set candidates [lmap inst $free_flops { if {[[$inst getMaster] getName] eq $master} { set inst } else continue }]
        } else {
            set candidates [expr {[dict exists $free_gates $master] ? [dict get $free_gates $master] : {}}]
        }
        if {![llength $candidates]} continue
        lassign [cheapest $candidates $terms] cost better
        if {$cost >= $now} continue
        if {$name in $registers} {
            set free_flops [lsearch -all -inline -not -exact $free_flops $better]
            lappend free_flops $spare
        } else {
            dict set free_gates $master [lsearch -all -inline -not -exact [dict get $free_gates $master] $better]
            dict lappend free_gates $master $spare
        }
        dict set mapped $name $better
        dict set place_of $name [centre_of_inst $better]
        incr moves
        puts "eco: pass $pass, $name from [plain [$spare getName]] to [plain [$better getName]], [um [expr {$now - $cost}]] um shorter"
    }
    if {!$moves} break
}

# REGISTERS ON POOL FLOPS
# A pool flop keeps its clock, reset, scan enable and scan input. The revised register's clock
# and reset must come from the same source as the flop's, or the ECO stops.
foreach name $registers {
    set flop [dict get $mapped $name]
    foreach item [dict get $cell_pins $name] {
        lassign $item pin net_name
        if {$pin ni {CLK RESET_B}} continue
        set need [source_of [find_net $net_name]]
        set have [source_of [[$flop findITerm $pin] getNet]]
        if {$need ne $have} {
            error "eco: $name needs $pin from [lindex $need 0] (inversions [lindex $need 1]),\
                   pool flop [plain [$flop getName]] has it from [lindex $have 0] (inversions [lindex $have 1])"
        }
    }
}

# NETS
# The register's output takes over the pool flop's output net, which already feeds the next
# flop of its scan chain, under the revised name; the other new nets are created.
foreach name $registers {
    set flop [dict get $mapped $name]
    foreach item [dict get $cell_pins $name] {
        lassign $item pin net_name
        if {$pin ne "Q"} continue
        if {[$block findNet $net_name] ne "NULL"} { error "eco: net $net_name exists in the base" }
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            connect [$flop findITerm Q] $net
        } else {
            release $net
            $net rename $net_name
        }
        touch $net
    }
}
foreach name $eco_nets {
    if {[$block findNet $name] eq "NULL"} { touch [odb::dbNet_create $block $name] }
}

# TIE NETS
# Constants of the patch and the inputs of dead gates go to the nearest existing tie net with
# room, so the spare ties freed by the taken spares come first.
set tie_nets {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {$master eq $tie_low_cell} { lappend tie_nets [list $net 0] }
    if {$master eq $tie_high_cell} { lappend tie_nets [list $net 1] }
}
proc tie_net {value point} {
    set best {}
    foreach item $::tie_nets {
        lassign $item net tie_value
        if {$tie_value != $value || [llength [net_loads $net]] >= $::tie_loads} continue
        set gap [distance [centre_of_inst [net_driver $net]] $point]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
    if {![llength $best]} { error "eco: no tie-$value net with fewer than $::tie_loads loads is left" }
    lindex $best 1
}
proc net_for {name point} {
    if {$name in {const0 const1}} { return [tie_net [string index $name end] $point] }
    set net [find_net $name]
    if {$name in $::eco_nets} { return $net }
    # A base net is read from the net of its tree nearest to the new pin, among those with room
    # for one more load if any has.
    set best {}
    foreach copy [tree_nets $net] {
        set full [expr {[llength [net_loads $copy]] >= $::fanout_limit}]
        set gap [tcl::mathfunc::min {*}[lmap place [net_places $copy] { wire_distance $point $place }]]
        if {![llength $best] || $full < [lindex $best 0] || ($full == [lindex $best 0] && $gap < [lindex $best 1])} {
            set best [list $full $gap $copy]
        }
    }
    lindex $best 2
}

# Loads that the ECO adds to each base net, for the fan-out check.
set added_loads [dict create]
proc connect_load {iterm net} {
    connect $iterm $net
    if {[plain [$net getName]] ni $::eco_nets && [$iterm isInputSignal]} { dict lappend ::added_loads $net $iterm }
}

# GATES ON SPARES
# The spare's inputs leave its tie net and take the patch's nets.
foreach name [dict keys $mapped] {
    if {$name in $registers} continue
    set spare [dict get $mapped $name]
    set pins [dict create {*}[concat {*}[dict get $cell_pins $name]]]
    foreach iterm [signal_iterms $spare] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $pins $pin]} { error "eco: the patch gives no net for $name/$pin" }
        disconnect $iterm
        connect_load $iterm [net_for [dict get $pins $pin] [centre_of_inst $spare]]
    }
}

# REGISTERS
foreach name $registers {
    set flop [dict get $mapped $name]
    foreach item [dict get $cell_pins $name] {
        lassign $item pin net_name
        switch -- $pin {
            CLK - RESET_B - Q {}
            D {
                set iterm [$flop findITerm D]
                disconnect $iterm
                connect_load $iterm [net_for $net_name [centre_of_inst $flop]]
            }
            default { error "eco: register $name has pin $pin, which a pool flop does not take" }
        }
    }
    puts "eco: $name on pool flop [plain [$flop getName]], clock [lindex [source_of [[$flop findITerm CLK] getNet]] 0],\
          leaf [plain [[[$flop findITerm CLK] getNet] getName]]"
}

# MOVED PINS
# Each pin is checked to sit on the net that the patch was worked out from.
foreach item $eco_moves {
    lassign $item name pin from to
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [plain [$net getName]] ne $from} { error "eco: $name/$pin is not on $from" }
    disconnect $iterm
    connect_load $iterm [net_for $to [centre_of_inst $inst]]
}
puts "eco: [dict size $mapped] cells on spares, [llength $eco_moves] pins moved"

# DEAD GATES
# A gate left without a load stays where it is: its output is left open, as a spare's is, and
# its inputs go to tie nets, which frees the base nets of those loads. Antenna diodes on its
# output are left open too. The dead set must match the patch's.
set dead [lmap name $eco_dead { plain $name }]
foreach name $dead {
    set inst [find_inst $name]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { error "eco: dead cell $name is not a gate" }
    set output [cell_output $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { error "eco: dead cell $name drives a port" }
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[plain [$load getName]] ni $dead && ![is_antenna $load]} {
                error "eco: dead cell $name still drives [plain [$load getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
set diodes 0
foreach name $dead {
    set inst [find_inst $name]
    set output [cell_output $inst]
    set net [$output getNet]
    if {$net ne "NULL"} {
        foreach iterm [net_loads $net] {
            if {[is_antenna [$iterm getInst]]} { disconnect $iterm; incr diodes }
        }
        disconnect $output
    }
    foreach iterm [signal_iterms $inst] {
        if {![$iterm isInputSignal]} continue
        disconnect $iterm
        connect $iterm [tie_net 0 [centre_of_inst $inst]]
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "eco: [llength $dead] dead gates tied off in place, $diodes antenna diodes left open"

# FAN-OUT
set extra_taken {}
set taken_for [dict create]
proc take_spare {kinds point} {
    set best {}
    foreach master $kinds {
        if {![dict exists $::free_gates $master]} continue
        foreach inst [dict get $::free_gates $master] {
            set gap [distance [centre_of_inst $inst] $point]
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $inst $master] }
        }
    }
    if {![llength $best]} { return NULL }
    lassign $best gap inst master
    dict set ::free_gates $master [lsearch -all -inline -not -exact [dict get $::free_gates $master] $inst]
    lappend ::extra_taken $inst
    return $inst
}
proc buffer_loads {net iterms kinds name} {
    set points [lmap iterm $iterms { centre_of_inst [$iterm getInst] }]
    set buffer [take_spare $kinds [centre_of $points]]
    if {$buffer eq "NULL"} { return NULL }
    set output [odb::dbNet_create $::block $name]
    disconnect [cell_input $buffer]
    connect [cell_input $buffer] $net
    connect [cell_output $buffer] $output
    foreach iterm $iterms {
        disconnect $iterm
        connect $iterm $output
    }
    lappend ::eco_nets $name
    return $buffer
}
# A gate of the patch whose own net is over the limit is cloned: free spares of its cell near
# each group of loads take that group, on the same inputs.
proc clone_loads {driver net} {
    set loads [net_loads $net]
    set size [expr {$::fanout_limit - 1}]
    set groups [split_points [lmap load $loads { list {*}[centre_of_inst [$load getInst]] $load }] $size]
    set master [[$driver getMaster] getName]
    set clones {}
    foreach group [lrange [lsort -command {apply {{a b} {
            expr {[distance [centre_of $b] $::clone_from] - [distance [centre_of $a] $::clone_from]}
        }}} $groups] 0 end-1] {
        set spare [take_spare [list $master] [centre_of $group]]
        if {$spare eq "NULL"} { error "eco: [plain [$net getName]] has [llength $loads] loads and no free $master is left to clone [plain [$driver getName]]" }
        dict set ::taken_for $spare "a clone of [plain [$driver getName]] on [plain [$net getName]]"
        set output [odb::dbNet_create $::block [plain [$net getName]]_clone[llength $clones]]
        foreach iterm [signal_iterms $spare] {
            if {![$iterm isInputSignal]} continue
            disconnect $iterm
            connect $iterm [[$driver findITerm [[$iterm getMTerm] getName]] getNet]
        }
        connect [cell_output $spare] $output
        foreach point $group {
            set iterm [lindex $point 2]
            disconnect $iterm
            connect $iterm $output
        }
        lappend ::eco_nets [$output getName]
        lappend clones $spare
    }
    return $clones
}
# A clone also loads its driver's input nets, which may then need clones of their own, so the
# pass repeats until it clones nothing.
set buffered 0
set cloned 1
while {$cloned} {
    set cloned 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [net_loads $net]] <= $fanout_limit} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || $driver ni [dict values $mapped] || [[$driver getMaster] isSequential]} continue
        set loads [llength [net_loads $net]]
        set clone_from [centre_of_inst $driver]
        set clones [clone_loads $driver $net]
        puts "eco: $name had $loads loads; [join [lmap clone $clones { plain [$clone getName] }] {, }] cloned [plain [$driver getName]]"
        incr cloned
    }
}

# A base net that the ECO's taps take past the limit gives those taps a spare buffer of their
# own, near them.
dict for {net iterms} $added_loads {
    set loads [llength [net_loads $net]]
    if {$loads <= $fanout_limit} continue
    if {$loads - [llength $iterms] + 1 > $fanout_limit} {
        error "eco: [plain [$net getName]] has $loads loads, and a buffer for the ECO's [llength $iterms] taps leaves it over $fanout_limit"
    }
    set buffer [buffer_loads $net $iterms $eco_buffer_cells eco_fanout_[incr buffered]]
    if {$buffer eq "NULL"} { error "eco: [plain [$net getName]] has $loads loads and no spare buffer is free" }
    dict set taken_for $buffer "the taps of [plain [$net getName]]"
    puts "eco: [plain [$net getName]] had $loads loads; the ECO's [llength $iterms] taps moved behind spare [plain [$buffer getName]]"
}

# Every net that the ECO touched keeps to the limit.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [net_loads $net]] > $fanout_limit} {
        error "eco: $name has [llength [net_loads $net]] loads, over the limit of $fanout_limit"
    }
}

# FLAGS
foreach item [dict keys $released] {
    lassign $item kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} { $object setDoNotTouch 1 }
}

# COUNTS
# The ECO is metal-only: every cell of the base keeps its cell, place and orientation.
set added 0
set removed 0
set moved 0
set resized 0
dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr removed; continue }
    lassign $record master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { incr moved }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} { incr added }
}
puts "eco: $added cells added, $removed removed, $moved moved, $resized resized"
if {$added || $removed || $moved || $resized} { error "eco: the change is not metal-only" }
set taken [dict create]
foreach spare [concat [dict values $mapped] $extra_taken] { dict incr taken [[$spare getMaster] getName] }
set taken_report [lmap master [lsort [dict keys $taken]] { format "%s %d" $master [dict get $taken $master] }]

# ROUTE
# Only the nets whose pins changed lose their wires and are routed again, on the base's layers.
proc unroute {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    return $count
}
proc reroute {names} {
    set count [unroute $names]
    global_route -end_incremental
    detailed_route -output_drc $::reports/eco_route_drc.rpt -bottom_routing_layer $::min_route_layer \
        -top_routing_layer $::max_route_layer
    return $count
}
set rerouted [reroute [dict keys $touched]]
puts "eco: $rerouted nets routed again"

# ANTENNAS
# Diodes would be new cells, so a net that breaks an antenna rule is only routed again; those
# still left are reported.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_nets [lmap name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [check_antennas -net $name]} { set name } else continue
    }]
    if {![llength $antenna_nets]} break
    puts "eco: antenna round $round, [llength $antenna_nets] nets: [lrange $antenna_nets 0 9]"
    global_route -start_incremental
    reroute $antenna_nets
}
check_antennas -report_file $reports/eco_route_antenna.txt

set out [open $reports/eco_route.txt w]
puts $out "cells_added $added\ncells_removed $removed\ncells_moved $moved\ncells_resized $resized"
puts $out "nets_rerouted $rerouted\nspares_taken [expr {[dict size $mapped] + [llength $extra_taken]}]\ndead_gates_tied [llength $dead]"
# This script takes spares alone; the timing stage may take dead gates again.
puts $out "dead_taken 0"
foreach line $taken_report { puts $out "taken $line" }
foreach name $registers { puts $out "register $name [plain [[dict get $mapped $name] getName]]" }
dict for {name spare} $mapped { puts $out "taken_spare [plain [$spare getName]] [[$spare getMaster] getName] for $name" }
foreach spare $extra_taken { puts $out "taken_spare [plain [$spare getName]] [[$spare getMaster] getName] for [dict get $taken_for $spare]" }
close $out

# The nets that the ECO touched, for its timing.
set out [open $::env(FLOW_ECO_NETS_OUT) w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out
write_db $::env(FLOW_DB_OUT)
