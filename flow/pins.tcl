# CLOCK PIN
# The clock enters at the middle of the south edge, below the trunk to the core centre.
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer $pin_ver_layer -location [list $die_middle 0] -force_to_die_boundary

# SIDES
proc ports_with_prefix {block prefix} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match "${prefix}*" [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Samples enter the sample ring's channel from the west.
set channel_low [expr {[[$odd getBBox] yMax] / double($dbu) + $macro_halo}]
set channel_high [expr {[[$even getBBox] yMin] / double($dbu) - $macro_halo}]
set_io_pin_constraint -pin_names [ports_with_prefix $block adc_] -region left:$channel_low-$channel_high

# Symbols leave on the east edge beside the output strip.
set strip_low [expr {[[$bank2 getBBox] yMin] / double($dbu)}]
set_io_pin_constraint -pin_names [ports_with_prefix $block sym_] -region right:$strip_low-$core_top

# Configuration, scan and reset on the south edge, west of the loop-state RAM.
set south_end [expr {[[$state getBBox] xMin] / double($dbu) - $macro_halo}]
set south_start [expr {$south_end - 700.0}]
set south_ports [concat [ports_with_prefix $block cfg_] [ports_with_prefix $block scan_] [ports_with_prefix $block rst_n]]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_start-$south_end

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
