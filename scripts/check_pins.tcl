# Holds the pins of a routed DEF to the edges of the plan: each port prefix on its side, the
# samples inside the sample ring channel, the symbols beside the output strip, the clock at
# the middle of the south edge and the supply pins on TopMetal1.
# Run in openroad with CHECK_DEF, CHECK_LEFS and CHECK_CONFIG set; exits 1 on any failure.

foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
    if {![info exists ::env($name)]} { puts "FAIL setup: $name is not set"; exit 1 }
}
source $::env(CHECK_CONFIG)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }
proc macro_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return [$inst getBBox] }
    }
    error "no macro matches $pattern"
}
proc side_of {box} {
    if {[$box xMin] == [$::die xMin]} { return left }
    if {[$box xMax] == [$::die xMax]} { return right }
    if {[$box yMin] == [$::die yMin]} { return bottom }
    if {[$box yMax] == [$::die yMax]} { return top }
    return none
}

# SIGNAL PINS
set channel_low [um [[macro_box [lindex $sample_banks 1]] yMax]]
set channel_high [um [[macro_box [lindex $sample_banks 0]] yMin]]
set strip_low [um [[macro_box [lindex $pilot_banks 2]] yMin]]
set state_left [um [[macro_box $state_ram] xMin]]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {prefix side} $pin_sides { if {[string match ${prefix}* $name]} { set want $side; break } }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [side_of $box]
    incr counted
    if {$want eq "" || $side ne $want} { lappend wrong "$name on $side"; continue }
    if {[string match adc_* $name] && ($y <= $channel_low || $y >= $channel_high)} { lappend wrong "$name at y $y" }
    if {[string match sym_* $name] && $y < $strip_low} { lappend wrong "$name at y $y" }
    if {$side eq "bottom" && $x > $state_left} { lappend wrong "$name at x $x" }
}
verdict [expr {![llength $wrong]}] signal_pins "$counted pins, misplaced: [lrange $wrong 0 5]"

set box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
verdict [expr {[side_of $box] eq "bottom" && abs($x - $middle) <= 5.0}] clock_pin "x $x um on the [side_of $box] edge, middle $middle um"

# SUPPLY PINS
set supply {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { dict incr supply "[$bterm getName] [[$shape getTechLayer] getName]" }
    }
}
set layers [lsort -unique [lmap key [dict keys $supply] { lindex $key 1 }]]
verdict [expr {$layers eq "TopMetal1" && [dict size $supply] == 2}] supply_pins "[dict get [dict create {*}$supply] {VDD TopMetal1}] VDD and [dict get [dict create {*}$supply] {VSS TopMetal1}] VSS pin shapes on $layers"

puts [expr {$failures ? "PIN CHECK FAILED: $failures items" : "PIN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
