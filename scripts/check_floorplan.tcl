# Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets of the plan.
# Run in openroad with CHECK_DEF, CHECK_LEFS and CHECK_CONFIG set; exits 1 on any failure. On the
# revision CHECK_TAKEN names the ECO's reports, and the spares that they list as taken are held to
# that list instead of to the spare state, and the dead gates that they list as taken again must
# be in use.

foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
    if {![info exists ::env($name)]} { puts "FAIL setup: $name is not set"; exit 1 }
}
source $::env(CHECK_CONFIG)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}
proc um {value} { expr {$value / double($::dbu)} }
proc near {a b {tolerance 0.5}} { expr {abs($a - $b) <= $tolerance} }
proc is_fill {master} { expr {[$master isFiller] || [string match *decap* [$master getName]]} }

# SPARES TAKEN BY THE ECO
# Every report must give its count of taken spares and of dead gates taken again, and one line
# for each, so that a report written before a list existed stops the check instead of reading as
# an ECO that took none.
set revision [info exists ::env(CHECK_TAKEN)]
set taken [dict create]
set taken_faults {}
set dead_taken [dict create]
if {$revision} {
    if {![llength $::env(CHECK_TAKEN)]} { puts "FAIL setup: CHECK_TAKEN names no report"; exit 1 }
    if {![info exists fanout_limit]} { puts "FAIL setup: $::env(CHECK_CONFIG) sets no fanout_limit"; exit 1 }
    foreach report $::env(CHECK_TAKEN) {
        if {![file readable $report]} { puts "FAIL setup: no ECO report $report"; exit 1 }
        set file [open $report]
        set lines [split [read $file] \n]
        close $file
        set count ""
        set listed 0
        set dead_count ""
        set dead_listed 0
        foreach line $lines {
            if {[regexp {^dead_taken (\d+)$} $line -> dead_count]} continue
            if {[string match taken_dead* $line]} {
                if {![regexp {^taken_dead (\S+) (\S+) for .+$} $line -> name kind]} { puts "FAIL setup: $report: unparsed line: $line"; exit 1 }
                incr dead_listed
                if {[dict exists $dead_taken $name]} { lappend taken_faults "$name listed twice" }
                dict set dead_taken $name $kind
                continue
            }
            if {[regexp {^spares_taken (\d+)$} $line -> count] || ![string match taken_spare* $line]} continue
            if {![regexp {^taken_spare (\S+) (\S+) for .+$} $line -> name kind]} { puts "FAIL setup: $report: unparsed line: $line"; exit 1 }
            incr listed
            if {[dict exists $taken $name]} { lappend taken_faults "$name listed twice" }
            dict set taken $name $kind
        }
        if {$count ne $listed} { puts "FAIL setup: $report lists $listed taken spares, its count says [expr {$count eq "" ? "nothing" : $count}]"; exit 1 }
        if {$dead_count ne $dead_listed} { puts "FAIL setup: $report lists $dead_listed dead gates taken again, its count says [expr {$dead_count eq "" ? "nothing" : $dead_count}]"; exit 1 }
    }
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($die_ratio - 1.5) < 0.005}] outline "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.4f $die_ratio]"
verdict [expr {abs($core_ratio - 1.5) < 0.005}] core "core [um [$core dx]] x [um [$core dy]] um, ratio [format %.4f $core_ratio]"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[is_fill $master]} {
        lappend fill $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $target_utilization}] utilization \
    "[format %.1f $utilization]% of the core (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2), limit $target_utilization%"

# MACROS
verdict [expr {[llength $macros] == 7}] macro_count "[llength $macros] macros"
proc macro_by {pattern} {
    foreach inst $::macros { if {[string match $pattern [$inst getName]]} { return $inst } }
    return ""
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    verdict [expr {$inside && $on_grid && ![llength $overlaps]}] legal/[$inst getName] \
        "inside the core $inside, on the 5 nm grid $on_grid, overlaps: $overlaps"
    set orient [$inst getOrient]
    verdict [expr {$orient in $macro_orients}] orientation/[$inst getName] "$orient, allowed $macro_orients"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] fixed/[$inst getName] [$inst getPlacementStatus]
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set core_middle [expr {($core_bottom + $core_top) / 2}]

lassign [lmap pattern $sample_banks { macro_by $pattern }] even odd
if {$even ne "" && $odd ne ""} {
    lassign [box_of $even] ex0 ey0 ex1 ey1
    lassign [box_of $odd] ox0 oy0 ox1 oy1
    verdict [expr {[$even getOrient] eq "R0" && [$odd getOrient] eq "MX"}] sample_ring/facing "even [$even getOrient], odd [$odd getOrient]"
    verdict [expr {[near $ex0 $core_left] && [near $ox0 $core_left]}] sample_ring/west_edge "x $ex0 and $ox0, core edge $core_left"
    verdict [near [expr {$ey0 - $oy1}] $macro_channel] sample_ring/channel "[expr {$ey0 - $oy1}] um"
    verdict [near [expr {($ey0 + $oy1) / 2}] $core_middle 1.0] sample_ring/mid_height "channel centre [expr {($ey0 + $oy1) / 2}], core middle $core_middle"
} else {
    verdict 0 sample_ring "banks not found"
}

lassign [lmap pattern $pilot_banks { macro_by $pattern }] bank0 bank1 bank2 bank3
if {"" ni [list $bank0 $bank1 $bank2 $bank3]} {
    lassign [box_of $bank0] a0 b0 c0 d0
    lassign [box_of $bank1] a1 b1 c1 d1
    lassign [box_of $bank2] a2 b2 c2 d2
    lassign [box_of $bank3] a3 b3 c3 d3
    verdict [expr {[$bank0 getOrient] eq "R0" && [$bank1 getOrient] eq "R0" && [$bank2 getOrient] eq "MX" && [$bank3 getOrient] eq "MX"}] \
        pilot_ring/facing "[$bank0 getOrient] [$bank1 getOrient] [$bank2 getOrient] [$bank3 getOrient]"
    verdict [expr {[near $d0 $core_top] && [near $d1 $core_top]}] pilot_ring/north_edge "tops $d0 and $d1, core top $core_top"
    verdict [expr {[near [expr {$b0 - $d2}] $macro_channel] && [near [expr {$b1 - $d3}] $macro_channel]}] pilot_ring/channel "[expr {$b0 - $d2}] and [expr {$b1 - $d3}] um"
    verdict [expr {[near $a0 $a2] && [near $a1 $a3] && $c0 < $a1}] pilot_ring/columns "west x $a0 $a2, east x $a1 $a3"
    verdict [near [expr {$core_right - $c1}] $east_strip 1.0] pilot_ring/east_strip "[expr {$core_right - $c1}] um to the east edge"
} else {
    verdict 0 pilot_ring "banks not found"
}

set state [macro_by $state_ram]
if {$state ne ""} {
    lassign [box_of $state] sx0 sy0 sx1 sy1
    verdict [expr {[$state getOrient] eq "MX"}] state_ram/facing [$state getOrient]
    verdict [expr {[near $sx1 $core_right] && [near $sy0 $core_bottom]}] state_ram/south_east "right $sx1, bottom $sy0"
} else {
    verdict 0 state_ram "not found"
}

# KEEP-OUTS
# No standard cell lies within the halo of a macro, and every halo is a placement blockage. On a
# routed DEF fill cells are held to the halos as well, since the fill stage must keep to the
# blockages as placement does.
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
set fill_intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell [concat $cells $fill] {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
            lappend intruders "[$cell getName] at [$inst getName]"
            if {[is_fill [$cell getMaster]]} { incr fill_intruders }
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox xMin] <= $x0 && [$bbox yMin] <= $y0 && [$bbox xMax] >= $x1 && [$bbox yMax] >= $y1} { set covered 1 }
    }
    verdict $covered halo/[$inst getName] "placement blockage over the $macro_halo um halo"
}
verdict [expr {![llength $intruders]}] keep_out \
    "[llength $intruders] cells inside halos ($fill_intruders of them fill) among [llength $cells] cells and [llength $fill] fill cells: [lrange $intruders 0 4]"

# PINS
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
proc pin_side {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] == $::die_left} { return left }
        if {[$box xMax] == $::die_right} { return right }
        if {[$box yMin] == $::die_bottom} { return bottom }
        if {[$box yMax] == $::die_top} { return top }
    }
    return none
}
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {prefix side} $pin_sides { if {[string match "${prefix}*" $name]} { set want $side; break } }
    if {$want eq ""} { lappend misplaced "$name has no side"; continue }
    incr checked
    set side [pin_side $bterm]
    lassign [pin_centre $bterm] px py
    if {$side ne $want} { lappend misplaced "$name on $side, wants $want"; continue }
    if {$even ne "" && [string match adc_* $name] && !($py > $oy1 && $py < $ey0)} { lappend misplaced "$name at y $py, outside the sample ring channel" }
    if {$bank2 ne "" && [string match sym_* $name] && $py < $b2} { lappend misplaced "$name at y $py, below the output strip" }
    if {$state ne "" && $want eq "bottom" && $px > $sx0} { lappend misplaced "$name at x $px, beside the loop-state RAM" }
}
verdict [expr {![llength $misplaced]}] pin_sides "$checked signal pins, misplaced: [lrange $misplaced 0 5]"

# Every signal pin exactly where the frozen pin table puts it, on its layer, and fixed.
source [file join [file dirname $::env(CHECK_CONFIG)] pins_table.tcl]
set off_table {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $pin_rows $name]} { lappend off_table "$name not in the table"; continue }
    lassign [dict get $pin_rows $name] direction edge layer track x y
    set want [pin_shape $edge $layer $x $y]
    set drawn {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend drawn [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
        if {[$bpin getPlacementStatus] ni {FIRM FIXED}} { lappend off_table "$name [$bpin getPlacementStatus]" }
    }
    set exact [expr {[llength $drawn] == 1}]
    foreach a [lrange [lindex $drawn 0] 1 end] b [lrange $want 1 end] { if {$b eq "" || abs($a - $b) > 0.0005} { set exact 0 } }
    if {!$exact || [lindex $drawn 0 0] ne $layer} { lappend off_table "$name at $drawn, table $want" }
}
verdict [expr {![llength $off_table]}] pin_table "[dict size $pin_rows] pins in $pin_table, off the table: [lrange $off_table 0 4]"
set clock [$block findBTerm clk]
if {$clock ne "NULL"} {
    lassign [pin_centre $clock] cx cy
    set middle [um [expr {($die_left + $die_right) / 2}]]
    verdict [expr {abs($cx - $middle) < 5.0 && [pin_side $clock] eq "bottom"}] clock_pin "x $cx, middle of the south edge $middle"
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_route_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]" }
            } elseif {$level > $top_level} { lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
verdict [expr {![llength $high_pins]}] pin_layers "signal pins up to $max_route_layer, supply pins on TopMetal1: [lrange $high_pins 0 4]"
set grid_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict incr grid_layers [[$wire getTechLayer] getName]
        }
    }
}
verdict [expr {![dict exists $grid_layers TopMetal2]}] grid_layers "supply wires on [dict keys $grid_layers]"
set signal_high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr signal_high; break }
    }
}
verdict [expr {$signal_high == 0}] signal_layers "$signal_high signal nets above $max_route_layer"
verdict [expr {$max_route_layer eq "Metal5" && $min_route_layer eq "Metal2"}] route_settings "signals routed $min_route_layer to $max_route_layer"

# SCAN
set scan_masters [dict values $scan_cell_map]
set plain {}
set scan_flops {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {$name in $scan_masters} { lappend scan_flops $inst }
    if {[dict exists $scan_cell_map $name]} { lappend plain [$inst getName] }
}
verdict [expr {![llength $plain]}] scan_cells "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 3]"

# Follows one chain from its scan_in port to its scan_out port. Repair may have put buffers
# and inverter pairs anywhere on the net of a flop's output, so each step searches the tree of
# buffers and inverters behind it.
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}
proc scan_loads {net} {
    set flops {}
    set ports {}
    set inverted 0
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net parity
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName]; set inverted $parity }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend flops $inst; set inverted $parity }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} { lappend nets [list [output_net $inst] $parity] }
            if {[regexp {^sg13g2_inv} $master]} { lappend nets [list [output_net $inst] [expr {!$parity}]] }
        }
    }
    list $flops $ports $inverted
}
set chained 0
set chain_lengths {}
set chain_inversions {}
set chain_faults {}
for {set chain 0} {$chain < 64} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} break
    set net [$input getNet]
    set length 0
    set last ""
    set ends 0
    set inversions 0
    while {$length <= [llength $scan_flops]} {
        lassign [scan_loads $net] flops ports inverted
        incr inversions $inverted
        if {"scan_out\[$chain\]" in $ports} { set ends 1; break }
        if {[llength $flops] != 1} {
            lappend chain_faults "chain $chain reaches [llength $flops] scan inputs after $length flops"
            break
        }
        set last [lindex $flops 0]
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {!$ends} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend chain_lengths $length
    lappend chain_inversions $inversions
    incr chained $length
}
verdict [expr {[llength $chain_lengths] == $scan_chains}] scan_chain_count "[llength $chain_lengths] chains, $scan_chains planned"
verdict [expr {![llength $chain_faults]}] scan_chain_ends [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "every chain reaches its scan_out, none ends on a synchronizer first stage, inversions per chain $chain_inversions"}]
verdict [expr {$chained == [llength $scan_flops]}] scan_coverage "$chained of [llength $scan_flops] scan flops on chains"
if {[llength $chain_lengths]} {
    set longest [tcl::mathfunc::max {*}$chain_lengths]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    verdict [expr {$longest - $shortest <= 1}] scan_balance "chain lengths $chain_lengths"
}

# SPARE CELLS
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName] }
proc input_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }
    return NULL
}
# Walks from a net back through buffers and inverters, as {net driver}, the driver empty at a port.
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater $driver]} { return [list $net $driver] }
        set net [input_net $driver]
    }
    list NULL ""
}
proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    expr {$driver ne "" && [[$driver getMaster] getName] eq $::spare_tie_cell}
}

set spares {}
set spare_count 0
set spare_area 0.0
foreach inst $cells {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spare_count
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {[regexp "^spare_(?:tie_)?((?:g|c)\\d+|pool(?:_(?:[join [dict keys $spare_pool_sites] |]))?)_" $name -> group]} {
        dict lappend spares $group $inst
    }
}
puts "NOTE spare_cells: $spare_count cells, [format %.0f $spare_area] um2 in [llength [lsearch -all -inline -not [dict keys $spares] pool*]] groups and the pool"

# Each group holds its kinds, one flop, and tie cells of at most spare_tie_loads loads on every
# input; gate outputs drive nothing. On the revision a spare that the ECO lists as taken must have
# left that state, and every other spare must still be in it. Groups and reach are judged on every
# spare as the base layers place it, taken or not, since the revision keeps those layers; what is
# still free is reported beside them.
set group_centres {}
set free_centres {}
set incomplete {}
set loose {}
set listed {}
dict for {group members} $spares {
    set kinds {}
    set free_kinds {}
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        set master [[$inst getMaster] getName]
        lassign [centre_of $inst] x y
        incr sum_x $x
        incr sum_y $y
        if {$master eq $spare_tie_cell} {
            set net [[$inst findITerm L_LO] getNet]
            if {$net eq "NULL" || [$net getITermCount] - 1 > $spare_tie_loads} { lappend loose "[$inst getName] drives [expr {$net eq "NULL" ? 0 : [$net getITermCount] - 1}] pins" }
            continue
        }
        # Repair may size a spare flop up, which keeps it the group's flop.
        if {[string match [regsub {_\d+$} $spare_flop_cell {}]_* $master]} { set master $spare_flop_cell }
        dict incr kinds $master
        set name [$inst getName]
        set used {}
        if {$master eq $spare_flop_cell} {
            if {![tie_driven [$inst findITerm D]]} { lappend used "$name D not tied" }
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![tie_driven $iterm]} { lappend used "$name/[[$iterm getMTerm] getName] not tied" }
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} { lappend used "$name output loaded" }
            }
        }
        if {![dict exists $taken $name]} {
            dict incr free_kinds $master
            lappend loose {*}$used
            continue
        }
        lappend listed $name
        if {![llength $used]} { lappend taken_faults "$name listed as taken, still a free spare" }
        if {[dict get $taken $name] ne [[$inst getMaster] getName]} {
            lappend taken_faults "$name listed as [dict get $taken $name], is [[$inst getMaster] getName]"
        }
    }
    set wanted [dict create $spare_flop_cell 1]
    foreach {cell count} $spare_group { dict incr wanted $cell $count }
    set missing {}
    set free_short 0
    foreach {cell count} $wanted {
        set have [expr {[dict exists $kinds $cell] ? [dict get $kinds $cell] : 0}]
        if {$have < $count} { lappend missing "$group has $have $cell of $count" }
        if {![dict exists $free_kinds $cell] || [dict get $free_kinds $cell] < $count} { set free_short 1 }
    }
    # The pool and its shares at the other sites count as groups only where they hold every
    # kind of one.
    if {[string match pool* $group]} {
        if {[llength $missing]} continue
    } else {
        lappend incomplete {*}$missing
    }
    set n [llength $members]
    dict set group_centres $group [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    if {!$free_short} { dict set free_centres $group [dict get $group_centres $group] }
}
verdict [expr {![llength $incomplete]}] spare_groups "[dict size $group_centres] groups with the pool, incomplete: [lrange $incomplete 0 4]"
verdict [expr {![llength $loose]}] spare_ties \
    "[expr {$revision ? "spares not listed as taken: " : ""}]gate inputs and flop D on tie cells of at most $spare_tie_loads loads, gate outputs free: [lrange $loose 0 4]"
if {$revision} {
    foreach name [dict keys $taken] {
        if {$name ni $listed} { lappend taken_faults "$name is no spare gate or flop of a group" }
    }
    verdict [expr {![llength $taken_faults]}] spare_taken \
        "[dict size $taken] spares listed as taken by the ECO's reports, each in use: [lrange $taken_faults 0 4]"

    # A gate that the ECO left dead and its repair took again is a base cell, no spare, of the
    # listed kind, and in use: no input on a tie net and its output loaded.
    set dead_faults {}
    dict for {name kind} $dead_taken {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend dead_faults "$name is no cell"; continue }
        if {[string match spare_* $name]} { lappend dead_faults "$name is a spare"; continue }
        if {[[$inst getMaster] getName] ne $kind} { lappend dead_faults "$name listed as $kind, is [[$inst getMaster] getName]" }
        set used 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [tie_driven $iterm]} { set used 0 }
            if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getITermCount] < 2)} { set used 0 }
        }
        if {!$used} { lappend dead_faults "$name listed as taken, still tied off" }
    }
    verdict [expr {![llength $dead_faults]}] dead_taken \
        "[dict size $dead_taken] dead gates listed as taken again by the ECO's repair, each in use: [lrange $dead_faults 0 4]"
}

# Every point of the spare grid outside the macro halos, and the middle of each macro channel and
# mouth, has a group within a quarter pitch.
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        set free 1
        foreach inst $macros {
            set box [$inst getBBox]
            if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} { set free 0 }
        }
        if {$free} { lappend points grid $x $y }
    }
}
if {$even ne "" && $odd ne "" && "" ni [list $bank0 $bank1 $bank2]} {
    set mouth [expr {$halo + round($macro_channel / 2 * $dbu)}]
    set pilot_y [expr {([[$bank2 getBBox] yMax] + [[$bank0 getBBox] yMin]) / 2}]
    lappend points sample_channel [expr {([[$even getBBox] xMin] + [[$even getBBox] xMax]) / 2}] [expr {([[$odd getBBox] yMax] + [[$even getBBox] yMin]) / 2}]
    lappend points pilot_channel [expr {([[$bank0 getBBox] xMin] + [[$bank1 getBBox] xMax]) / 2}] $pilot_y
    lappend points west_mouth [expr {[[$bank0 getBBox] xMin] - $mouth}] $pilot_y
    lappend points east_mouth [expr {[[$bank1 getBBox] xMax] + $mouth}] $pilot_y
}
set tolerance [expr {$spare_pitch / 4 * $dbu}]
set empty {}
foreach {kind x y} $points {
    set found 0
    dict for {group centre} $group_centres {
        if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $tolerance} { set found 1; break }
    }
    if {!$found} { lappend empty "$kind ([format %.0f [um $x]], [format %.0f [um $y]])" }
}
verdict [expr {[llength $points] && ![llength $empty]}] spare_grid \
    "[expr {[llength $points] / 3}] grid and channel points at $spare_pitch um pitch, without a group within [expr {$spare_pitch / 4}] um: [lrange $empty 0 4]"

# Register to the nearest group
proc farthest_register {centres} {
    set farthest 0
    set farthest_name ""
    foreach inst $::cells {
        set master [$inst getMaster]
        if {[$master getName] ni $::scan_masters || [string match spare_* [$inst getName]]} continue
        lassign [centre_of $inst] x y
        set nearest Inf
        dict for {group centre} $centres { set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}] }
        if {$nearest > $farthest} { set farthest $nearest; set farthest_name [$inst getName] }
    }
    list $farthest $farthest_name
}
lassign [farthest_register $group_centres] farthest farthest_name
verdict [expr {[dict size $group_centres] && $farthest <= $spare_reach * $dbu}] spare_reach \
    "farthest register [format %.1f [um $farthest]] um from a group ($farthest_name), limit $spare_reach um"
if {$revision} {
    lassign [farthest_register $free_centres] farthest farthest_name
    puts "NOTE spare_reach_free: [dict size $free_centres] of [dict size $group_centres] groups still hold every kind free,\
          farthest register [format %.1f [um $farthest]] um from one ($farthest_name)"
}

# Spare flops take the clock ahead of every gate, the synchronized reset, scan enable, and a
# place in a chain.
set reset_roots {}
foreach inst $cells {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [source_of [$iterm getNet]] root driver
    if {$root eq "NULL" || ($driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]])} continue
    dict incr reset_roots [$root getName]
}
set reset_root ""
dict for {name count} $reset_roots { if {$reset_root eq "" || $count > [dict get $reset_roots $reset_root]} { set reset_root $name } }
set clock_faults {}
set flop_faults {}
set spare_flops 0
foreach inst $cells {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    incr spare_flops
    set name [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    set path ungated
    while {1} {
        if {$net eq "NULL"} { set path unconnected; break }
        set port [$block findBTerm $clock_port]
        if {[$port getNet] eq $net} break
        set driver [net_driver $net]
        if {$driver eq ""} { set path "undriven net [$net getName]"; break }
        if {[[$driver getMaster] getName] eq $clock_gate_cell} { set path "behind clock gate [$driver getName]"; break }
        if {![is_repeater $driver]} { set path "driven by [$driver getName]"; break }
        set net [input_net $driver]
    }
    if {$path ne "ungated"} { lappend clock_faults "$name $path" }
    set reset [$inst findITerm RESET_B]
    if {[$reset getNet] eq "NULL" || [[lindex [source_of [$reset getNet]] 0] getName] ne $reset_root} { lappend flop_faults "$name RESET_B off $reset_root" }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL" || [lindex [source_of [$enable getNet]] 0] ne [[$block findBTerm $scan_enable] getNet]} { lappend flop_faults "$name SCE off $scan_enable" }
    lassign [source_of [[$inst findITerm SCD] getNet]] net driver
    set from_chain [expr {$net ne "NULL" && (($driver eq "" && [llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]])
        || ($driver ne "" && [[$driver getMaster] getName] in $scan_masters))}]
    lassign [scan_loads [[$inst findITerm Q] getNet]] flops ports
    set into_chain [expr {[llength $flops] == 1 || [lsearch -glob $ports scan_out*] >= 0}]
    if {!$from_chain || !$into_chain} { lappend flop_faults "$name SCD from a chain $from_chain, Q into a chain $into_chain" }
}
verdict [expr {$spare_flops && ![llength $clock_faults]}] spare_flop_clock "$spare_flops spare flops on the ungated clock from $clock_port: [lrange $clock_faults 0 4]"
verdict [expr {$spare_flops && ![llength $flop_faults]}] spare_flop_chain "reset on $reset_root, scan enable and chain: [lrange $flop_faults 0 4]"

# Arbiter pool, counted within the radius of the arbiter's cells
set arbiter_box {}
foreach inst $cells {
    if {![string match $spare_site [$inst getName]]} continue
    set box [$inst getBBox]
    if {![llength $arbiter_box]} { set arbiter_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $arbiter_box x0 y0 x1 y1
    set arbiter_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set pool_kinds {}
set pool_far {}
if {[llength $arbiter_box] && [dict exists $spares pool]} {
    lassign $arbiter_box x0 y0 x1 y1
    foreach inst [dict get $spares pool] {
        set master [[$inst getMaster] getName]
        if {$master eq $spare_tie_cell} continue
        if {[string match [regsub {_\d+$} $spare_flop_cell {}]_* $master]} { set master $spare_flop_cell }
        lassign [centre_of $inst] x y
        set gap [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
        if {$gap <= $spare_pool_radius * $dbu} { dict incr pool_kinds $master } else { lappend pool_far [$inst getName] }
    }
}
set short {}
foreach {cell count} [concat $spare_pool [list $spare_flop_cell $spare_pool_flops]] {
    set have [expr {[dict exists $pool_kinds $cell] ? [dict get $pool_kinds $cell] : 0}]
    if {$have < $count} { lappend short "$cell $have of $count" }
}
verdict [expr {[llength $arbiter_box] && ![llength $short]}] spare_pool \
    "[tcl::mathop::+ 0 {*}[dict values $pool_kinds]] pool cells within $spare_pool_radius um of the arbiter, short: [lrange $short 0 4], farther: [lrange $pool_far 0 4]"

# Nets that the revised arbitration taps keep room for its taps in the base. The revision holds
# them to the fan-out limit itself, which the room was kept for.
set tapped_limit [expr {$revision ? $fanout_limit : $eco_tapped_loads}]
set tapped 0
set crowded {}
foreach net [$block getNets] {
    set name [$net getName]
    set match 0
    foreach pattern $eco_tapped_nets { if {[string match $pattern $name]} { set match 1; break } }
    if {!$match || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads] || [[[lindex $loads 0] getMTerm] getName] in {CLK RESET_B SCE}} continue
    incr tapped
    set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$count > $tapped_limit} { lappend crowded "$name $count" }
}
verdict [expr {$tapped && ![llength $crowded]}] tapped_nets "$tapped nets at most $tapped_limit loads, over: [lrange $crowded 0 4]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures items" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
