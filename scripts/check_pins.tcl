# Holds the pins of a routed DEF, or of the block's LEF abstract, to the frozen pin table: every
# signal pin on its edge, layer and track, with exactly the table's shape, each bus in bit order
# at one pitch per edge inside its window, the clock at the middle of the south edge, and the
# supply pins on TopMetal1.
# Run in openroad with CHECK_LEFS, CHECK_CONFIG and CHECK_DEF set, or with CHECK_ABSTRACT naming
# the abstract to read in place of the DEF (CHECK_LEFS then the technology LEF alone).
# CHECK_PIN_TABLE overrides the table named in the configuration. Exits 1 on any failure.

foreach name {CHECK_LEFS CHECK_CONFIG} {
    if {![info exists ::env($name)]} { puts "FAIL setup: $name is not set"; exit 1 }
}
if {![info exists ::env(CHECK_DEF)] && ![info exists ::env(CHECK_ABSTRACT)]} { puts "FAIL setup: neither CHECK_DEF nor CHECK_ABSTRACT is set"; exit 1 }
source $::env(CHECK_CONFIG)
if {[info exists ::env(CHECK_PIN_TABLE)]} { set pin_table $::env(CHECK_PIN_TABLE) }
source [file join [file dirname $::env(CHECK_CONFIG)] pins_table.tcl]
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
set failures 0

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failures }
}

# PINS AS DRAWN
# One dict for either source: name -> {direction {layer xMin yMin xMax yMax} ...}, in dbu, with
# the outline and, for the DEF, the placement status and the tracks.
set drawn {}
set supply {}
if {[info exists ::env(CHECK_ABSTRACT)]} {
    set source "abstract $::env(CHECK_ABSTRACT)"
    read_lef $::env(CHECK_ABSTRACT)
    set master NULL
    set cell [expr {[info exists ::env(CHECK_CELL)] ? $::env(CHECK_CELL) : "tcr"}]
    foreach lib [[ord::get_db] getLibs] { if {[set found [$lib findMaster $cell]] ne "NULL"} { set master $found } }
    if {$master eq "NULL"} { puts "FAIL setup: no macro $cell in $::env(CHECK_ABSTRACT)"; exit 1 }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set outline [list 0 0 [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supply [$mterm getName] $shapes
        } else {
            dict set drawn [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes FIXED]
        }
    }
} else {
    set source "DEF $::env(CHECK_DEF)"
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach bterm [$block getBTerms] {
        set shapes {}
        set status {}
        foreach bpin [$bterm getBPins] {
            lappend status [$bpin getPlacementStatus]
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set supply [$bterm getName] $shapes
        } else {
            dict set drawn [$bterm getName] [list [string tolower [$bterm getIoType]] $shapes [lsort -unique $status]]
        }
    }
}
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# OUTLINE
lassign $outline x0 y0 x1 y1
verdict [expr {$x0 == 0 && $y0 == 0 && $x1 == [dbu $pin_die_width] && $y1 == [dbu $pin_die_height]}] outline \
    "[um $x0] [um $y0] [um $x1] [um $y1] in the $source, table $pin_die_width x $pin_die_height um"

# TRACKS
# Where a DEF is read, the table's pitch and offset of each layer must be one of the DEF's track
# patterns of that layer, and every table pin of the layer must lie on one of its tracks.
if {[info exists block]} {
    foreach {layer track} $pin_tracks {
        lassign $track direction pitch offset
        set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
        if {$grid eq "NULL"} { verdict 0 tracks/$layer "no tracks in the DEF"; continue }
        set axis [expr {$direction eq "vertical" ? "X" : "Y"}]
        set patterns {}
        for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
            lassign [$grid getGridPattern$axis $index] origin count step
            lappend patterns [list [um $origin] $count [um $step]]
        }
        set matched 0
        foreach pattern $patterns {
            lassign $pattern origin count step
            if {abs($step - $pitch) < 1e-6 && abs(fmod($origin - $offset, $pitch)) < 1e-6} { set matched 1 }
        }
        set positions [lsort -integer -unique [expr {$axis eq "X" ? [$grid getGridX] : [$grid getGridY]}]]
        set off {}
        dict for {name row} $pin_rows {
            lassign $row pin_direction edge pin_layer number x y
            if {$pin_layer ne $layer} continue
            set coordinate [dbu [expr {$axis eq "X" ? $x : $y}]]
            if {[lsearch -exact -integer -sorted $positions $coordinate] < 0} { lappend off $name }
        }
        verdict [expr {$matched && ![llength $off]}] tracks/$layer \
            "table $direction pitch $pitch offset $offset, DEF patterns (origin count step) $patterns, pins off the tracks: [lrange $off 0 4]"
    }
}

# SIGNAL PINS AGAINST THE TABLE
set wrong {}
dict for {name row} $pin_rows {
    lassign $row direction edge layer track x y
    if {![dict exists $drawn $name]} { lappend wrong "$name missing"; continue }
    lassign [dict get $drawn $name] drawn_direction shapes status
    set want [pin_shape $edge $layer $x $y]
    set want [list $layer {*}[lmap value [lrange $want 1 end] { dbu $value }]]
    if {$drawn_direction ne $direction} { lappend wrong "$name $drawn_direction, table $direction" }
    if {[llength $shapes] != 1 || [lindex $shapes 0] ne $want} {
        lappend wrong "$name [lmap shape $shapes { concat [lindex $shape 0] [lmap value [lrange $shape 1 end] { um $value }] }], table $layer $x $y"
    }
    if {$status ne "FIXED" && $status ne "FIRM"} { lappend wrong "$name [join $status /], not fixed" }
}
dict for {name row} $drawn {
    if {![dict exists $pin_rows $name]} { lappend wrong "$name not in the table" }
}
verdict [expr {![llength $wrong]}] pin_table "[dict size $drawn] signal pins in the $source, [dict size $pin_rows] in the table, wrong: [lrange $wrong 0 5]"

# TABLE RULES
# The table itself: each edge at one pitch, on the layer's track, each bus in bit order with
# bit 0 lowest, and each group inside its window.
set edge_faults {}
set window_faults {}
foreach edge {west east south} {
    set names [pins_on_edge $edge]
    set steps {}
    set previous {}
    foreach name $names {
        lassign [dict get $pin_rows $name] direction row_edge layer track x y
        lassign [dict get $pin_tracks $layer] layer_direction pitch offset
        set coordinate [expr {$edge eq "south" ? $x : $y}]
        if {abs($coordinate - ($offset + $pitch * $track)) > 0.001} { lappend edge_faults "$name off track $track" }
        if {$previous ne ""} { lappend steps [expr {$track - $previous}] }
        set previous $track
        lassign [dict get $pin_windows $edge] low high
        if {$coordinate <= $low || $coordinate >= $high} { lappend window_faults "$name at $coordinate, window $low to $high" }
    }
    if {[llength [lsort -unique $steps]] != 1 || [lindex $steps 0] <= 0} { lappend edge_faults "$edge steps [lsort -unique $steps]" }
}
foreach bus [pin_buses] {
    set bits {}
    foreach name [dict keys $pin_rows] {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus} { lappend bits $bit }
    }
    set bits [lsort -integer $bits]
    set places [lmap bit $bits { lindex [dict get $pin_rows "$bus\[$bit\]"] 3 }]
    set edges [lsort -unique [lmap bit $bits { lindex [dict get $pin_rows "$bus\[$bit\]"] 1 }]]
    set order [lsort -integer $places]
    set first [lindex $order 0]
    set last [lindex $order end]
    set contiguous 1
    foreach name [pins_on_edge [lindex $edges 0]] {
        lassign [dict get $pin_rows $name] direction edge layer track
        if {$track > $first && $track < $last && !([regexp {^(.*)\[[0-9]+\]$} $name -> base] && $base eq $bus)} { set contiguous 0 }
    }
    if {[llength $edges] != 1 || $places ne $order || !$contiguous} { lappend edge_faults "$bus not together in bit order" }
}
verdict [expr {![llength $edge_faults]}] pin_order "every edge at one pitch on its tracks, every bus together in bit order: [lrange $edge_faults 0 4]"
verdict [expr {![llength $window_faults]}] pin_windows "every group inside its window: [lrange $window_faults 0 4]"

# CLOCK PIN
lassign [dict get $pin_rows $clock_port] direction edge layer track x y
verdict [expr {$edge eq "south" && abs($x - $pin_die_width / 2) <= 0.24}] clock_pin "$edge edge at x $x um, middle [expr {$pin_die_width / 2}] um"

# SUPPLY PINS
set layers [lsort -unique [concat {*}[lmap {net shapes} $supply { lmap shape $shapes { lindex $shape 0 } }]]]
set counts [lmap {net shapes} $supply { list $net [llength $shapes] }]
verdict [expr {$layers eq "TopMetal1" && [lsort [dict keys $supply]] eq {VDD VSS}}] supply_pins "[join $counts { and }] pin shapes on $layers"

puts [expr {$failures ? "PIN CHECK FAILED: $failures items" : "PIN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
