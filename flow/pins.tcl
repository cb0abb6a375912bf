# PIN TABLE
# Each pin is drawn at its centre in the table, on its layer's track, and fixed there.
source [file join [file dirname [info script]] pins_table.tcl]

dict for {name row} $pin_rows {
    lassign $row direction edge layer track x y
    lassign [pin_shape $edge $layer $x $y] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Every signal port of the netlist must be in the table.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_rows [$bterm getName]]} { error "pin table: no place for port [$bterm getName]" }
}
