source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# OUTLINE
set site NULL
foreach lib [[ord::get_db] getLibs] { if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found } }
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left $margin_left
set core_bottom $margin_bottom
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_right + $margin_right}] [expr {$core_top + $margin_top}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# Metal1 to Metal5 use the cells' own grid, 0.48 um across and 0.42 um along the rows.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal $min_route_layer-$max_route_layer

# MACROS
proc put_macro {inst x y orient} {
    set x [expr {floor($x / 0.48) * 0.48}]
    set y [expr {floor($y / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Sample ring against the west edge at mid height, pins facing the channel between the banks.
lassign $sample_banks even_pattern odd_pattern
set even [find_macro $block $even_pattern]
set odd [find_macro $block $odd_pattern]
lassign [macro_size $even] sample_width sample_height
set middle [expr {($core_bottom + $core_top) / 2}]
put_macro $even $core_left [expr {$middle + $macro_channel / 2}] R0
put_macro $odd $core_left [expr {$middle - $macro_channel / 2 - $sample_height}] MX

# Pilot ring as a 2x2 block on the north edge, ending short of the east edge for the output strip.
lassign [lmap pattern $pilot_banks { find_macro $block $pattern }] bank0 bank1 bank2 bank3
lassign [macro_size $bank0] pilot_width pilot_height
set pilot_east [expr {$core_right - $east_strip}]
set east_column [expr {$pilot_east - $pilot_width}]
set west_column [expr {$east_column - $column_gap - $pilot_width}]
set upper_row [expr {$core_top - $pilot_height}]
set lower_row [expr {$upper_row - $macro_channel - $pilot_height}]
put_macro $bank0 $west_column $upper_row R0
put_macro $bank1 $east_column $upper_row R0
put_macro $bank2 $west_column $lower_row MX
put_macro $bank3 $east_column $lower_row MX

# Loop-state RAM on the south edge at the east end, pins up.
set state [find_macro $block $state_ram]
lassign [macro_size $state] state_width state_height
put_macro $state [expr {$core_right - $state_width}] $core_bottom MX

# KEEP-OUTS
# The kit's cells carry their own well ties, so no tap cells are placed. Rows are cut and a hard placement blockage covers each halo, so that neither the global
# nor the detailed placer puts cells against a macro edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# SCAN FLOPS
# Every flop becomes a scan flop before the grid is built; chains are stitched after placement.
swap_scan_flops $block $scan_cell_map $scan_enable

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(FLOW_DB_OUT)
