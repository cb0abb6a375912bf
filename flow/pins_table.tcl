# PIN TABLE
# Reads the frozen pin table: pin_rows (name -> direction edge layer track x y), pin_tracks
# (layer -> direction pitch offset), pin_windows (edge -> low high) and the die it was drawn for.
set pin_rows {}
set pin_tracks {}
set pin_windows {}
set channel [open $pin_table]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^# Die ([0-9.]+) x ([0-9.]+) um} $line -> pin_die_width pin_die_height]} continue
    if {[regexp {^# track (\S+) (horizontal|vertical) pitch ([0-9.]+) offset ([0-9.]+)$} $line -> layer direction pitch offset]} {
        dict set pin_tracks $layer [list $direction $pitch $offset]
        continue
    }
    if {[regexp {^# window (\S+) ([0-9.]+) ([0-9.]+)$} $line -> edge low high]} { dict set pin_windows $edge [list $low $high]; continue }
    if {[regexp {^# shape width ([0-9.]+) across the track, depth ([0-9.]+) into the block$} $line -> pin_width pin_depth]} continue
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "pin\tdirection\tedge\tlayer\ttrack\tx_um\ty_um"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 7} { error "pin table: unreadable line '$line'" }
    dict set pin_rows [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
foreach name {pin_die_width pin_die_height pin_width pin_depth} {
    if {![info exists $name]} { error "pin table: $pin_table gives no $name" }
}
if {[dict size $pin_tracks] != 2 || [dict size $pin_windows] != 3 || ![dict size $pin_rows]} { error "pin table: $pin_table lacks tracks, windows or pins" }

# A pin's rectangle in um: the layer's width across its track, the depth into the block.
proc pin_shape {edge layer x y} {
    set half_width [expr {$::pin_width / 2}]
    set half_depth [expr {$::pin_depth / 2}]
    if {$edge eq "south"} {
        return [list $layer [expr {$x - $half_width}] [expr {$y - $half_depth}] [expr {$x + $half_width}] [expr {$y + $half_depth}]]
    }
    return [list $layer [expr {$x - $half_depth}] [expr {$y - $half_width}] [expr {$x + $half_depth}] [expr {$y + $half_width}]]
}

# The pins of one edge, lowest track first, the clock aside.
proc pins_on_edge {edge} {
    set found {}
    dict for {name row} $::pin_rows {
        if {[lindex $row 1] eq $edge && $name ne $::clock_port} { lappend found [list $name [lindex $row 3]] }
    }
    return [lmap pair [lsort -integer -index 1 $found] { lindex $pair 0 }]
}

proc pin_buses {} {
    set buses {}
    foreach name [dict keys $::pin_rows] {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} { lappend buses $bus }
    }
    return [lsort -unique $buses]
}
