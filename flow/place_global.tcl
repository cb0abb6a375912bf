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

# SPARE CELLS
# Spare flops are made before the chains are stitched, so that they join them by place.
source [file join [file dirname [info script]] spares.tcl]

# SCAN CHAINS
stitch_scan_chains $block $scan_cell_map $scan_chains $sync_first_stage

# DESIGN REPAIR
# Every switching port gets a buffer at its pin. scan_en is held by case analysis, which
# buffer_ports passes over, and gets its tree from the fan-out repair.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# TAPPED NETS
# The revised arbitration adds loads to these nets, so each keeps at most eco_tapped_loads; the
# loads farthest from the driver move behind buffers of up to that many loads each. The buffers
# are kept from later repairs, which would otherwise remove them and merge the loads again.
set tap_buffers {}
foreach net [$block getNets] {
    set name [$net getName]
    set tapped 0
    foreach pattern $eco_tapped_nets { if {[string match $pattern $name]} { set tapped 1; break } }
    if {!$tapped || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $eco_tapped_loads} continue
    if {$driver eq "" || [lsearch -exact {CLK RESET_B SCE} [[[lindex $loads 0] getMTerm] getName]] >= 0} continue
    lassign [$driver getAvgXY] ok dx dy
    set keyed {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend keyed [list [expr {hypot($x - $dx, $y - $dy)}] $iterm]
    }
    set loads [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
    for {set buffers 1} {$eco_tapped_loads - $buffers + $buffers * $eco_tapped_loads < [llength $loads]} {incr buffers} {}
    set keep [expr {$eco_tapped_loads - $buffers}]
    if {$keep < 0} { error "tapped net $name has [llength $loads] loads, too many to split once" }
    set base [string map {\\ {} [ _ ] _ . _} $name]
    for {set index 0} {$index < $buffers} {incr index} {
        set first [expr {$keep + $index * $eco_tapped_loads}]
        set far [lrange $loads $first [expr {$first + $eco_tapped_loads - 1}]]
        if {![llength $far]} break
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set pins [lmap iterm $far { get_pins -quiet [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] }]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
            -location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]] \
            -buffer_name ${base}_tap_$index -net_name ${base}_tap_net_$index]
        lappend tap_buffers [get_full_name $buffer]
    }
    puts "tapped net $name: [llength $loads] loads, $buffers buffers, $keep loads kept on the driver"
}
if {[llength $tap_buffers]} { set_dont_touch $tap_buffers }
puts "tapped nets: [llength $tap_buffers] buffers inserted"

# TIMING REPAIR
# A light setup repair at the slow corner mends the few long wires that the placer leaves
# between a cone and its register, so that the clock tree starts from a placement that meets.
repair_timing -setup -setup_margin $setup_margin_placed

write_db $::env(FLOW_DB_OUT)
