source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SAMPLE CHANNEL
# The banks' pins face the channel between them, but the placer's wire-length estimate does not
# see the way round a 700 um macro. Left free, some input registers of the even bank landed north
# of it, and their nets ran 1.4 mm round its east end. Those registers are moved back into the
# channel before legalization. A region would do it too, but keeps every other cell out of the
# channel, which then overflowed at its mouth.
lassign $sample_banks even_pattern odd_pattern
set even_box [[find_macro $block $even_pattern] getBBox]
set odd_box [[find_macro $block $odd_pattern] getBBox]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set channel_low [expr {[$odd_box yMax] + $halo}]
set channel_high [expr {[$even_box yMin] - $halo}]
set channel_east [expr {[$even_box xMax] + $halo}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    foreach pattern $sample_channel_cells {
        if {![string match $pattern [$inst getName]]} { continue }
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        set inside_y [expr {min(max($y, $channel_low), $channel_high - $height)}]
        set inside_x [expr {min($x, $channel_east)}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr moved
        }
        break
    }
}
puts "sample channel: $moved pin registers moved back between the banks"

# SCAN CHAINS
stitch_scan_chains $block $scan_cell_map $scan_chains $sync_first_stage

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# DESIGN REPAIR
# Every switching port gets a buffer at its pin. scan_en is held by case analysis, which
# buffer_ports passes over, and gets its tree from the fan-out repair.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# A light setup repair at the slow corner mends the few long wires that the placer leaves
# between a cone and its register, so that the clock tree starts from a placement that meets.
repair_timing -setup -setup_margin $setup_margin_placed

write_db $::env(FLOW_DB_OUT)
