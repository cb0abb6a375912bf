set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# MACRO KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# FLOP NETS
# The clock is the port's net, ahead of every gate. The synchronized reset is the net whose
# buffers reach the most RESET_B pins, tie cells of flops without reset aside.
set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]
proc buffer_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} { return NULL }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
        foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
    }
}
set reset_loads {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set root [buffer_root [$iterm getNet]]
    if {$root ne "NULL"} { dict incr reset_loads [$root getName] }
}
set reset_name ""
dict for {name loads} $reset_loads {
    if {$reset_name eq "" || $loads > [dict get $reset_loads $reset_name]} { set reset_name $name }
}
set reset_net [$block findNet $reset_name]
puts "spares: reset net $reset_name reaches [dict get $reset_loads $reset_name] RESET_B pins"

# GROUP BUILDER
# The cells of a group start in a small cluster round their centre, and the detailed placer
# moves them to free sites. Their inputs share tie cells, up to spare_tie_loads pins each.
proc place_near {inst x y index} {
    set step [expr {round(4.8 * $::dbu)}]
    set row [expr {round(3.78 * $::dbu)}]
    set cx [expr {$x + (($index % 8) - 4) * $step + $step / 2}]
    set cy [expr {$y + [lindex {-1 0 -2 1 -3 2} [expr {($index / 8) % 6}]] * $row}]
    set cx [expr {min(max($cx, [$::core xMin]), [$::core xMax] - [[$inst getMaster] getWidth])}]
    set cy [expr {min(max($cy, [$::core yMin]), [$::core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
}
proc make_spares {name gates flops x y} {
    set block $::block
    set index 0
    set inputs {}
    set made {}
    for {set i 0} {$i < $flops} {incr i} {
        set flop [odb::dbInst_create $block [$::db findMaster $::spare_flop_cell] spare_${name}_flop_$i]
        [$flop findITerm CLK] connect $::clock_net
        [$flop findITerm RESET_B] connect $::reset_net
        [$flop findITerm SCE] connect $::enable_net
        lappend inputs [$flop findITerm D]
        place_near $flop $x $y $index
        incr index
        lappend made $flop
    }
    foreach {cell count} $gates {
        set kind [regsub {^sg13g2_} $cell {}]
        for {set i 0} {$i < $count} {incr i} {
            set gate [odb::dbInst_create $block [$::db findMaster $cell] spare_${name}_${kind}_$i]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            place_near $gate $x $y $index
            incr index
            lappend made $gate
        }
    }
    for {set first 0; set tie 0} {$first < [llength $inputs]} {incr first $::spare_tie_loads; incr tie} {
        set cell [odb::dbInst_create $block [$::db findMaster $::spare_tie_cell] spare_tie_${name}_$tie]
        set net [odb::dbNet_create $block spare_low_${name}_$tie]
        [$cell findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_loads - 1}]] { $iterm connect $net }
        place_near $cell $x $y $index
        incr index
        lappend made $cell
    }
    foreach inst $made {
        if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    return $made
}
set groups {}
proc add_group {name x y} {
    make_spares $name $::spare_group 1 $x $y
    lappend ::groups [list $name $x $y]
}

# GRID GROUPS
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set grid 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        if {[in_keepout $x $y]} continue
        add_group [format g%02d $grid] $x $y
        incr grid
    }
}

# CHANNEL GROUPS
# One group in the sample ring channel and one in the pilot ring channel, both at mid length,
# and one at each mouth of the pilot ring channel, half a channel width beyond the halo.
lassign [lmap pattern $sample_banks { [find_macro $block $pattern] getBBox }] even_box odd_box
lassign [lmap pattern $pilot_banks { [find_macro $block $pattern] getBBox }] bank0_box bank1_box bank2_box
set mouth [expr {$halo + round($macro_channel / 2 * $dbu)}]
set pilot_y [expr {([$bank2_box yMax] + [$bank0_box yMin]) / 2}]
set channels [list \
    [expr {([$even_box xMin] + [$even_box xMax]) / 2}] [expr {([$odd_box yMax] + [$even_box yMin]) / 2}] \
    [expr {([$bank0_box xMin] + [$bank1_box xMax]) / 2}] $pilot_y \
    [expr {[$bank0_box xMin] - $mouth}] $pilot_y \
    [expr {[$bank1_box xMax] + $mouth}] $pilot_y]
set channel 0
foreach {x y} $channels {
    add_group [format c%02d $channel] $x $y
    incr channel
}

# ARBITER POOL
# The pool starts at the arbiter's mean place, inside the channel between the halos.
set arbiter {}
foreach inst [$block getInsts] {
    if {[string match $spare_site [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend arbiter $inst }
}
if {![llength $arbiter]} { error "no cells match $spare_site" }
set sum_x 0
set sum_y 0
foreach inst $arbiter {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set pool_x [expr {$sum_x / [llength $arbiter]}]
set pool_margin [expr {$halo + 4 * round(3.78 * $dbu)}]
set pool_y [expr {min(max($sum_y / [llength $arbiter], [$bank2_box yMax] + $pool_margin), [$bank0_box yMin] - $pool_margin)}]
set pool [make_spares pool $spare_pool $spare_pool_flops $pool_x $pool_y]
lappend groups [list pool $pool_x $pool_y]

# POOL AT THE OTHER SITES
# The revised arbitration also reaches the word and commit registers below the bank rows and
# the first bank's address pins, some 300 and 500 um from the arbiter. A share of the pool
# stands at the mean place of each, so that no mapped net has to cross to the arbiter and back.
foreach {site patterns} $spare_pool_sites {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            lassign [split $pattern /] cells pins
            if {![string match $cells [$inst getName]]} continue
            if {[[$inst getMaster] isBlock]} {
                # An SRAM marks the site by the pins named after the slash.
                foreach iterm [$inst getITerms] {
                    if {$pins eq "" || ![string match $pins [[$iterm getMTerm] getName]]} continue
                    set box [$iterm getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            } elseif {$pins eq ""} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            break
        }
    }
    if {!$count} { error "no cells match the pool site $site: $patterns" }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lappend pool {*}[make_spares pool_$site $spare_site_pool 0 $x $y]
    puts [format "spares: pool share at %s (%.1f, %.1f)" $site [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# COVERAGE
# Registers farther from every group than the reach, less a margin for legalization, are
# binned by place. A group goes to the free point of a 20 um lattice that covers the most of
# them, until none is left.
set limit [expr {round(($spare_reach - $spare_reach_margin) * $dbu)}]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq $clock_gate_cell} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_group {x y} {
    set best Inf
    foreach group $::groups {
        lassign $group name gx gy
        set best [expr {min($best, hypot($x - $gx, $y - $gy))}]
    }
    return $best
}
set gaps [lmap register $registers { nearest_group {*}$register }]
set farthest [expr {[tcl::mathfunc::max {*}$gaps] / $dbu}]
set step [expr {20 * $dbu}]
set added 0
while {1} {
    set bins {}
    foreach register $registers gap $gaps {
        if {$gap <= $limit} continue
        lassign $register x y
        set key [expr {$x / $step}],[expr {$y / $step}]
        if {[dict exists $bins $key]} { lassign [dict get $bins $key] n sx sy } else { lassign {0 0 0} n sx sy }
        dict set bins $key [list [incr n] [expr {$sx + $x}] [expr {$sy + $y}]]
    }
    if {![dict size $bins]} break
    if {[incr added] > 40} { error "spares: more than 40 groups added for coverage" }
    set centres [lmap {key value} $bins { lassign $value n sx sy; list [expr {$sx / $n}] [expr {$sy / $n}] $n }]
    set x0 [tcl::mathfunc::max [$core xMin] [expr {[tcl::mathfunc::min {*}[lmap c $centres { lindex $c 0 }]] - $limit}]]
    set x1 [tcl::mathfunc::min [$core xMax] [expr {[tcl::mathfunc::max {*}[lmap c $centres { lindex $c 0 }]] + $limit}]]
    set y0 [tcl::mathfunc::max [$core yMin] [expr {[tcl::mathfunc::min {*}[lmap c $centres { lindex $c 1 }]] - $limit}]]
    set y1 [tcl::mathfunc::min [$core yMax] [expr {[tcl::mathfunc::max {*}[lmap c $centres { lindex $c 1 }]] + $limit}]]
    set best {}
    for {set cx [expr {$x0 + $step / 2}]} {$cx < $x1} {incr cx $step} {
        for {set cy [expr {$y0 + $step / 2}]} {$cy < $y1} {incr cy $step} {
            if {[in_keepout $cx $cy]} continue
            set covered 0
            foreach centre $centres {
                lassign $centre ox oy n
                if {hypot($ox - $cx, $oy - $cy) <= $limit} { incr covered $n }
            }
            if {$covered && (![llength $best] || $covered > [lindex $best 2])} { set best [list $cx $cy $covered] }
        }
    }
    lassign $best x y
    add_group [format g%02d $grid] $x $y
    incr grid
    set gaps [lmap register $registers gap $gaps { expr {min($gap, hypot([lindex $register 0] - $x, [lindex $register 1] - $y))} }]
}

global_connect
set count 0
set area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d grid groups (%d of them for coverage), %d channel groups, pool of %d cells at (%.1f, %.1f)" \
    $grid $added $channel [llength $pool] [expr {$pool_x / double($dbu)}] [expr {$pool_y / double($dbu)}]]
puts [format "spares: %d cells, %.0f um2; farthest register %.1f um from the grid and channel groups, %.1f um from a group" \
    $count $area $farthest [expr {[tcl::mathfunc::max {*}$gaps] / $dbu}]]
