# Holds a placed DEF and the flow's settings to the floorplan and scan targets of the plan.
# Run in openroad with CHECK_DEF, CHECK_LEFS and CHECK_CONFIG set; exits 1 on any failure.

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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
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
# No standard cell lies within the halo of a macro, and every halo is a placement blockage.
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox xMin] <= $x0 && [$bbox yMin] <= $y0 && [$bbox xMax] >= $x1 && [$bbox yMax] >= $y1} { set covered 1 }
    }
    verdict $covered halo/[$inst getName] "placement blockage over the $macro_halo um halo"
}
verdict [expr {![llength $intruders]}] keep_out "[llength $intruders] cells inside halos [lrange $intruders 0 4]"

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

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures items" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
