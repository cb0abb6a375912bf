# Holds a routed DEF to the outline fixed at RTL freeze and to the utilization target (standard
# cells without fill and decap, plus SRAMs, over the core).
# Run with CHECK_DEF, CHECK_LEFS and CHECK_CONFIG set; exits 1 on any failure.

foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
    if {![info exists ::env($name)]} { puts "FAIL setup: $name is not set"; exit 1 }
}
source $::env(CHECK_CONFIG)
if {![info exists target_utilization]} { puts "FAIL setup: $::env(CHECK_CONFIG) sets no target_utilization"; exit 1 }
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }

# OUTLINE AT RTL FREEZE
# Die and core corners in um. The outline no longer follows the cell area, so an RTL change
# moves the utilization and never the outline.
set frozen_outline {
    die  {0.00 0.00 1962.24 1307.88}
    core {11.52 7.56 1950.72 1300.32}
}

set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [um $value] }]
    set wanted [lmap value [dict get $frozen_outline $name] { format %.2f $value }]
    set ratio [expr {double([$box dx]) / [$box dy]}]
    verdict [expr {$corners eq $wanted}] $name \
        "[format %.2f [um [$box dx]]] x [format %.2f [um [$box dy]]] um (ratio [format %.4f $ratio]) at ([join $corners {, }]),\
         fixed at ([join $wanted {, }])"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_limit [expr {$target_utilization / 100.0 * $core_area - $macro_area}]
verdict [expr {$utilization <= $target_utilization}] utilization \
    "[format %.2f $utilization]% against at most $target_utilization% (cells [format %.0f $cell_area] um2 of\
     [format %.0f $cell_limit] um2 allowed, SRAMs [format %.0f $macro_area] um2, core [format %.0f $core_area] um2,\
     fill [format %.0f $fill_area] um2)"
puts "NOTE spare cells: $spare_count cells, [format %.0f $spare_area] um2,\
      [format %.2f [expr {100.0 * $spare_area / $core_area}]] points of the utilization"
# Tapped nets after the later repairs
set crowded {}
set tapped 0
foreach net [$block getNets] {
    set match 0
    foreach pattern $eco_tapped_nets { if {[string match $pattern [$net getName]]} { set match 1; break } }
    if {!$match || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads] || [[[lindex $loads 0] getMTerm] getName] in {CLK RESET_B SCE}} continue
    incr tapped
    set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$count > $eco_tapped_loads} { lappend crowded "[$net getName] $count" }
}
puts "NOTE tapped nets: $tapped, over $eco_tapped_loads loads: [expr {[llength $crowded] ? [lrange $crowded 0 4] : "none"}]"
puts "FIGURE spare_cells [format %d $spare_count]"
puts "FIGURE spare_area_um2 [format %.0f $spare_area]"
puts "FIGURE die_area_um2 [format %.0f [expr {[um [$die dx]] * [um [$die dy]]}]]"
puts "FIGURE utilization_pct [format %.2f $utilization]"

puts [expr {$failures ? "OUTLINE CHECK FAILED: $failures items" : "OUTLINE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
