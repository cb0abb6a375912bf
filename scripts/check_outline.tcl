# Holds a routed DEF to the outline target of the plan: a 3:2 die and core, wider than tall,
# at the target utilization (standard cells without fill and decap, plus SRAMs, over the core).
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
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }

# ASPECT RATIO
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    verdict [expr {abs($ratio - 1.5) <= 0.0075}] $name \
        "[format %.2f [um [$box dx]]] x [format %.2f [um [$box dy]]] um, ratio [format %.4f $ratio], 1.5 wanted"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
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
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    "[format %.2f $utilization]% (cells [format %.0f $cell_area] um2, SRAMs [format %.0f $macro_area] um2, core [format %.0f $core_area] um2, fill [format %.0f $fill_area] um2), $target_utilization +- $utilization_tolerance% wanted"
puts "FIGURE die_area_um2 [format %.0f [expr {[um [$die dx]] * [um [$die dy]]}]]"
puts "FIGURE core_for_target_um2 [format %.0f [expr {100.0 * ($cell_area + $macro_area) / $target_utilization}]]"

puts [expr {$failures ? "OUTLINE CHECK FAILED: $failures items" : "OUTLINE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
