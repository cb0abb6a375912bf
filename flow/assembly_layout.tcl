source $::env(ASSEMBLY_ARRANGEMENT)
set reports $::env(ASSEMBLY_REPORTS)
file mkdir $reports

proc fail {message} {
    puts "FAIL assembly layout: $message"
    exit 1
}

# DESIGN
# The block is read as its hand-off abstract only, as the chip will read it.
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(ASSEMBLY_BLOCK_LEF)
read_verilog $::env(ASSEMBLY_NETLIST)
link_design $top_module
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# DIE
lassign [lmap value $die_area { dbu $value }] die_x1 die_y1 die_x2 die_y2
$block setDieArea [odb::Rect $die_x1 $die_y1 $die_x2 $die_y2]

# TRACKS
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal Metal2-Metal5

# INSTANCES
set orient_names {N R0 FS MX}
foreach name $instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name in the chip netlist" }
    if {[[$inst getMaster] getName] ne $block_cell} { fail "$name is a [[$inst getMaster] getName], not a $block_cell" }
    set orient [set ${name}_orient]
    if {![dict exists $orient_names $orient]} { fail "$name: orientation $orient is not one of [dict keys $orient_names]" }
    lassign [set ${name}_origin] x y
    $inst setOrient [dict get $orient_names $orient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]
        || [$box dx] != [$master getWidth] || [$box dy] != [$master getHeight]} {
        fail "$name placed at ([um [$box xMin]], [um [$box yMin]]) size [um [$box dx]] x [um [$box dy]], not at ($x, $y)"
    }
    puts "instance $name $orient lower-left ([um [$box xMin]], [um [$box yMin]]) upper-right ([um [$box xMax]], [um [$box yMax]])"
}
set lower [[$block findInst [lindex $instances 0]] getBBox]
set upper [[$block findInst [lindex $instances 1]] getBBox]
if {[$upper yMin] - [$lower yMax] != [dbu $instance_gap]} {
    fail "gap between the instances is [um [expr {[$upper yMin] - [$lower yMax]}]] um, not $instance_gap"
}

# SUPPLY NETS
lassign $supply_nets power_net ground_net
foreach {net_name type} [list $power_net POWER $ground_net GROUND] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern "^${power_net}\$" -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern "^${ground_net}\$" -ground
global_connect
foreach name $instances {
    foreach net_name $supply_nets {
        set iterm [[$block findInst $name] findITerm $net_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
            fail "$name/$net_name is not on net $net_name"
        }
    }
}

# CHIP PINS
# Each chip pin is a copy of its block pin's shape on the same layer, moved straight out to the
# nearest chip edge, and its centre must lie on a track of that layer.
proc on_track {block layer coordinate axis} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [expr {[lsearch -exact -integer -sorted $tracks $coordinate] >= 0}]
}
set pin_rows {}
foreach name $instances {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} { fail "$pin is not on a net with one chip port" }
        set bterm [lindex [$net getBTerms] 0]
        set shapes {}
        foreach mpin [$mterm getMPins] { foreach shape [$mpin getGeometry] { lappend shapes $shape } }
        if {[llength $shapes] != 1} { fail "$pin has [llength $shapes] shapes in the abstract, one expected" }
        set layer [[lindex $shapes 0] getTechLayer]
        set box [$iterm getBBox]
        set edges [list west [expr {[$box xMin] - $die_x1}] east [expr {$die_x2 - [$box xMax]}] \
                        south [expr {[$box yMin] - $die_y1}] north [expr {$die_y2 - [$box yMax]}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
        set distance [dict get $edges $edge]
        switch $edge {
            west  { set chip_box [list $die_x1 [$box yMin] [expr {$die_x1 + [$box dx]}] [$box yMax]] }
            east  { set chip_box [list [expr {$die_x2 - [$box dx]}] [$box yMin] $die_x2 [$box yMax]] }
            south { set chip_box [list [$box xMin] $die_y1 [$box xMax] [expr {$die_y1 + [$box dy]}]] }
            north { set chip_box [list [$box xMin] [expr {$die_y2 - [$box dy]}] [$box xMax] $die_y2] }
        }
        if {$edge in {west east}} {
            set axis y
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set axis x
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {([$box yMin] + [$box yMax]) % 2 && $axis eq "y" || ([$box xMin] + [$box xMax]) % 2 && $axis eq "x"} {
            fail "$pin has its centre between two database units"
        }
        if {![on_track $block $layer $centre $axis]} {
            fail "$pin centre $axis = [um $centre] um is on no [$layer getName] track"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$chip_box
        $bpin setPlacementStatus FIRM
        lappend pin_rows [list [$bterm getName] $pin [$layer getName] $edge [um $centre] [um $distance]]
    }
}
set out [open $reports/pins.tsv w]
puts $out [join {chip_port block_pin layer edge centre_um distance_um} \t]
foreach row $pin_rows { puts $out [join $row \t] }
close $out
foreach name $instances {
    set counts {}
    foreach row $pin_rows {
        if {[string match $name/* [lindex $row 1]]} { dict incr counts "[lindex $row 3] [lindex $row 2]" }
    }
    puts "chip pins of $name: [join [lmap {key count} $counts { string cat "$count $key" }] {, }]"
}

# CHIP GRID
# Horizontal straps, VDD first, alternating. A TopVia2 array stands at every crossing with an
# instance's TopMetal1 strap of the same net, as many cuts as the crossing holds with the kit's
# default via enclosures.
set strap_tech_layer [$tech findLayer $strap_layer]
set cut_layer [$tech findLayer $strap_via]
if {$strap_tech_layer eq "NULL" || $cut_layer eq "NULL"} { fail "no layer $strap_layer or $strap_via in the technology" }
set below_layer [$cut_layer getLowerLayer]
set default_via NULL
foreach via [$tech getVias] {
    if {[$via isDefault] && [$via getTopLayer] eq $strap_tech_layer && [$via getBottomLayer] eq $below_layer} { set default_via $via }
}
if {$default_via eq "NULL"} { fail "no default via from [$below_layer getName] to $strap_layer" }
foreach box [$default_via getBoxes] {
    dict set via_boxes [[$box getTechLayer] getName] [list [$box getDX] [$box getDY]]
}
lassign [dict get $via_boxes $strap_via] cut_size
lassign [dict get $via_boxes [$below_layer getName]] below_size
lassign [dict get $via_boxes $strap_layer] above_size
set cut_spacing [$cut_layer getSpacing]
set below_enclosure [expr {($below_size - $cut_size) / 2}]
set above_enclosure [expr {($above_size - $cut_size) / 2}]
set enclosure [expr {max($below_enclosure, $above_enclosure)}]

proc cuts_across {length} {
    expr {max(0, ($length - 2 * $::enclosure + $::cut_spacing) / ($::cut_size + $::cut_spacing))}
}
proc array_via {columns rows} {
    set name ${::strap_via}_${columns}x${rows}
    set via [$::block findVia $name]
    if {$via ne "NULL"} { return $via }
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $::below_layer
    $params setCutLayer $::cut_layer
    $params setTopLayer $::strap_tech_layer
    $params setXCutSize $::cut_size
    $params setYCutSize $::cut_size
    $params setXCutSpacing $::cut_spacing
    $params setYCutSpacing $::cut_spacing
    $params setXBottomEnclosure $::below_enclosure
    $params setYBottomEnclosure $::below_enclosure
    $params setXTopEnclosure $::above_enclosure
    $params setYTopEnclosure $::above_enclosure
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
    return $via
}

lassign [lmap value $strap_x_range { dbu $value }] strap_x1 strap_x2
foreach name $instances {
    set box [[$block findInst $name] getBBox]
    if {$strap_x1 > [$box xMin] || $strap_x2 < [$box xMax]} { fail "straps from x $strap_x_range do not cross the whole of $name" }
}
set half_width [expr {[dbu $strap_width] / 2}]
set swires {}
foreach net_name $supply_nets { dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED] }
set straps {}
for {set index 0} {$index < $strap_count} {incr index} {
    set net_name [lindex $supply_nets [expr {$index % 2}]]
    set centre [dbu [expr {$strap_first_y + $index * $strap_step}]]
    set y1 [expr {$centre - $half_width}]
    set y2 [expr {$centre + $half_width}]
    set inside 0
    foreach name $instances {
        set box [[$block findInst $name] getBBox]
        if {$y1 >= [$box yMin] && $y2 <= [$box yMax]} { set inside 1 }
    }
    if {!$inside} { fail "strap $index ($net_name at y [um $centre]) lies over no instance" }
    odb::dbSBox_create [dict get $swires $net_name] $strap_tech_layer $strap_x1 $y1 $strap_x2 $y2 STRIPE
    lappend straps [list $net_name $y1 $y2]
}

set via_rows {}
foreach name $instances {
    set inst [$block findInst $name]
    set transform [$inst getTransform]
    foreach net_name $supply_nets {
        set fed 0
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $below_layer} continue
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                foreach strap $straps {
                    lassign $strap strap_net y1 y2
                    if {$strap_net ne $net_name} continue
                    set cross_y1 [expr {max($y1, [$rect yMin])}]
                    set cross_y2 [expr {min($y2, [$rect yMax])}]
                    if {$cross_y2 <= $cross_y1 || [$rect xMax] <= $strap_x1 || [$rect xMin] >= $strap_x2} continue
                    set columns [cuts_across [$rect dx]]
                    set rows [cuts_across [expr {$cross_y2 - $cross_y1}]]
                    if {$columns < 1 || $rows < 1} {
                        fail "$name $net_name strap at x [um [$rect xMin]] meets a strap at y [um $y1] with no room for a cut"
                    }
                    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
                    set y [expr {($cross_y1 + $cross_y2) / 2}]
                    odb::dbSBox_create [dict get $swires $net_name] [array_via $columns $rows] $x $y STRIPE
                    lappend via_rows [list $name $net_name [um $x] [um $y] $columns $rows]
                    incr fed
                }
            }
        }
        puts "chip grid: $name $net_name fed by $fed TopVia2 arrays"
    }
}
set out [open $reports/grid_vias.tsv w]
puts $out [join {instance net x_um y_um columns rows} \t]
foreach row $via_rows { puts $out [join $row \t] }
close $out

# SIGNAL ROUTES
set start [clock seconds]
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
    fail "global route: $message"
}
puts "TIME global_route [expr {[clock seconds] - $start}] s"
set start [clock seconds]
if {[catch {detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1} message]} {
    fail "detailed route: $message"
}
puts "TIME detailed_route [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/route_antenna.txt

# ROUTE CHECKS
# The step fails on any violation that the router leaves, and on any signal net whose wires do
# not reach both its chip pin and its block pin.
set violations [drt::detailed_route_num_drvs]
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set in [open $reports/route_drc.rpt]
    while {[gets $in line] >= 0} { if {[string match "violation type:*" [string trim $line]]} { incr markers } }
    close $in
}
proc touches {a b} {
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}
set signal_nets 0
set unrouted {}
set wirelength 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} { lappend unrouted [$net getName]; continue }
    set reach [$wire getBBox]
    set ends 0
    foreach bterm [$net getBTerms] { if {[touches $reach [$bterm getBBox]]} { incr ends } }
    foreach iterm [$net getITerms] { if {[touches $reach [$iterm getBBox]]} { incr ends } }
    if {$ends != [llength [$net getBTerms]] + [llength [$net getITerms]]} { lappend unrouted [$net getName]; continue }
    incr wirelength [$wire getLength]
}
set summary "nets $signal_nets routed [expr {$signal_nets - [llength $unrouted]}] wirelength_um [um $wirelength] drc $violations drc_markers $markers"
puts "ROUTE $summary"
set out [open $reports/route_summary.txt w]
puts $out $summary
close $out
if {$violations != 0 || $markers != 0} { fail "the router left $violations violations ($markers in $reports/route_drc.rpt)" }
if {[llength $unrouted]} { fail "[llength $unrouted] nets not routed to both ends: [lrange $unrouted 0 9]" }

# RESULTS
write_db $::env(ASSEMBLY_ODB)
write_def $::env(ASSEMBLY_DEF)
puts "PASS assembly layout: $signal_nets nets routed, no violation"
