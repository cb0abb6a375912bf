source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_REPORTS)
set dbu [$block getDbUnitsPerMicron]
proc box_um {box} { list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}] }

# HALO KEEP-OUTS
# A macro's halo keeps cells out but not wires, and the clock's top nets ran along the sample
# banks' east sides inside their halos. Each side of a macro without pins gets a routing
# blockage over its halo on the clock layer that runs along it, so that no clock net above the
# leaves, which keeps to those layers, runs there, while signals keep Metal2 and Metal3. The gap
# between two pilot ring banks stays open, because the ring's signals pass through it.
set tech [[ord::get_db] getTech]
set die [box_um [$block getDieArea]]
set macro_boxes {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list $inst [box_um [$inst getBBox]]] } }
set blockages 0
foreach macro $macro_boxes {
    lassign $macro inst box
    lassign $box x0 y0 x1 y1
    set pin_sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        if {$px0 - $x0 < 1.0} { dict set pin_sides west 1 }
        if {$x1 - $px1 < 1.0} { dict set pin_sides east 1 }
        if {$py0 - $y0 < 1.0} { dict set pin_sides south 1 }
        if {$y1 - $py1 < 1.0} { dict set pin_sides north 1 }
    }
    set h $macro_halo
    set strips [list west [list [expr {$x0 - $h}] [expr {$y0 - $h}] $x0 [expr {$y1 + $h}]] $vertical_layers \
                     east [list $x1 [expr {$y0 - $h}] [expr {$x1 + $h}] [expr {$y1 + $h}]] $vertical_layers \
                     south [list [expr {$x0 - $h}] [expr {$y0 - $h}] [expr {$x1 + $h}] $y0] $horizontal_layers \
                     north [list [expr {$x0 - $h}] $y1 [expr {$x1 + $h}] [expr {$y1 + $h}]] $horizontal_layers]
    foreach {side strip layers} $strips {
        if {[dict exists $pin_sides $side]} continue
        lassign $strip sx0 sy0 sx1 sy1
        # Nets to the pins on a side turn round the corner beside it, so a strip stops short of
        # a side with pins: at the sample channel's east mouth the blocked Metal4 tracks beside
        # the odd bank's north-east corner left one gcell edge over capacity.
        if {$side in {west east}} {
            if {[dict exists $pin_sides north]} { set sy1 [expr {$y1 - $halo_corner_open}] }
            if {[dict exists $pin_sides south]} { set sy0 [expr {$y0 + $halo_corner_open}] }
        } else {
            if {[dict exists $pin_sides east]} { set sx1 [expr {$x1 - $halo_corner_open}] }
            if {[dict exists $pin_sides west]} { set sx0 [expr {$x0 + $halo_corner_open}] }
        }
        set sx0 [expr {max($sx0, [lindex $die 0])}]
        set sy0 [expr {max($sy0, [lindex $die 1])}]
        set sx1 [expr {min($sx1, [lindex $die 2])}]
        set sy1 [expr {min($sy1, [lindex $die 3])}]
        if {$sx1 <= $sx0 || $sy1 <= $sy0} continue
        # The strip between a macro and the die's edge carries the inputs to the pins there.
        if {$side in {west east} && ($sx0 <= [lindex $die 0] + $h || $sx1 >= [lindex $die 2] - $h)} continue
        if {$side in {south north} && ($sy0 <= [lindex $die 1] + $h || $sy1 >= [lindex $die 3] - $h)} continue
        # A side that faces another macro's halo is a gap between two macros.
        set gap 0
        set core [expr {$side in {west east} ? [list $sx0 $y0 $sx1 $y1] : [list $x0 $sy0 $x1 $sy1]}]
        lassign $core cx0 cy0 cx1 cy1
        foreach other $macro_boxes {
            if {[lindex $other 0] eq $inst} continue
            lassign [lindex $other 1] ox0 oy0 ox1 oy1
            if {$cx0 < $ox1 + $h && $cx1 > $ox0 - $h && $cy0 < $oy1 + $h && $cy1 > $oy0 - $h} { set gap 1 }
        }
        if {$gap} continue
        foreach layer $layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {round($sx0 * $dbu)}] [expr {round($sy0 * $dbu)}] [expr {round($sx1 * $dbu)}] [expr {round($sy1 * $dbu)}]
            incr blockages
        }
    }
}
puts "halo keep-outs: $blockages routing blockages"

# CLOCK LAYERS
# Clock nets above the leaves run on the clock layers, so that none takes the Metal2 tracks of
# pin access, and the leaves keep the signal layers. The root net climbs the trunk on Metal4, as
# one straight wire: where it jogged through Metal5 on another placement, its 20 ohm vias took
# the trunk buffers' input edge from 133 to 158 ps.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
if {[info exists ::env(FLOW_ROUTE_HOOK)]} { source $::env(FLOW_ROUTE_HOOK) }

# GLOBAL ROUTE
# The stage stops here if any overflow is left.
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $reports/route_global_slack.txt

# ANTENNAS
repair_antennas $antenna_cell
check_antennas -report_file $reports/route_antenna_global.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
set antennas [check_antennas -report_file $reports/route_antenna.txt]
if {$antennas} {
    repair_antennas $antenna_cell
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
    check_antennas -report_file $reports/route_antenna.txt
}

write_db $::env(FLOW_DB_OUT)
