# FLOORPLAN
# The outline is measured on the routed block: about 0.876 mm2 of standard cells (fill aside)
# and 0.526 mm2 of SRAM at 56% need a core of 2.504 mm2. The core takes 4,040 sites of 0.48 um
# by 342 rows of 3.78 um (1,939.20 x 1,292.76 um), 3:2 within 0.01%. The margins are whole
# rows and sites and leave the die within 0.1% of 3:2.
set site_name    CoreSite
set core_sites   4040
set core_rows    342
set core_margin  {7.56 7.56 11.52 11.52}   ;# bottom top left right
set target_utilization 56.0
set utilization_tolerance 1.0   ;# points, for RTL changes after the outline is fixed

# Macro places, by instance pattern: edge that the macro abuts, orientation and offset.
set macro_halo     10.0
set macro_channel  80.0
set column_gap     20.0
set east_strip     200.0
set sample_banks   {*u_sample_ring*u_bank_even* *u_sample_ring*u_bank_odd*}
# Sample pin registers, whose only loads are the banks' write data, kept between the banks
set sample_channel_cells {u_sample_ring.port_*}
set sample_port_reach    150.0   ;# um from the west core edge to a pin register, at most
set port_buffer_reach    30.0    ;# um from an input pin to its first cell, at most
set pilot_banks    {*u_pilot_ring*u_bank0* *u_pilot_ring*u_bank1* *u_pilot_ring*u_bank2* *u_pilot_ring*u_bank3*}
set state_ram      {*u_lock_detect*u_state_ram*}
set macro_orients  {R0 MX}

# PINS
# Every signal pin has a fixed place in the pin table, the interface that the front end and the
# chip build against.
set pin_table      [file join [file dirname [info script]] pin_table.tsv]
set pin_sides {
    adc_   left
    sym_   right
    cfg_   bottom
    scan_  bottom
    rst_n  bottom
    clk    bottom
}

# POWER GRID
set rail_width        0.44
# Core Metal5 straps are centred over rails of their own net (VSS 10 rows above the core
# edge, VDD 19 rows above that) and repeat every 40 rows, so the rails below them can join them.
# They stay narrower than 1.4 um, because a wider Metal5 wire needs two cuts in every Via4 and
# the rail below has room for one cut every 4.8 um.
set core_m5_width     1.2
set core_m5_pitch     151.2
set core_m5_offset    37.8
set core_m5_spacing   [expr {19 * 3.78 - $core_m5_width}]
# The SRAM grid keeps clear of the core grid by less than the row cut, so that the last rails
# beside a macro still have room for their vias.
set sram_grid_halo    5.0
set macro_m5_width    2.0
set macro_m5_pitch    20.0
set top_strap_width   2.2
set top_strap_pitch   75.6
set top_strap_offset  13.6

# ROUTING
set min_route_layer  Metal2
set max_route_layer  Metal5

# SCAN
set scan_chains      8
set scan_cell_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable      scan_en
set sync_first_stage {*reset_sync*stage1*}

# PLACEMENT
# The clock variants change the density alone, to show the tree on other placements.
set place_density    [expr {[info exists ::env(FLOW_PLACE_DENSITY)] ? $::env(FLOW_PLACE_DENSITY) : 0.90}]
set tie_fanout       8     ;# loads a shared tie cell, the fan-out limit
set tie_span         60.0  ;# um, half-perimeter of a tie net on SRAM pins, which allow 0.38 ns edges

# SPARE CELLS
# Groups on a grid over the standard-cell area and one in each macro channel and mouth; a
# register still farther than the reach from every group gets a group of its own.
set spare_pitch      200.0   ;# um
set spare_reach      150.0   ;# um, register to the nearest group
# Legalization moves registers and groups after the groups are placed: at a density of 0.85 a
# pilot ring register ended 152 um from its group with 5 um kept in hand.
set spare_reach_margin 10.0   ;# um
set spare_group {
    sg13g2_nand2_1 2  sg13g2_nor2_1 2   sg13g2_inv_1 2    sg13g2_buf_1 1
    sg13g2_mux2_1 1   sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_xor2_1 1
}
set spare_flop_cell  sg13g2_sdfrbpq_1
set spare_tie_cell   sg13g2_tielo
set spare_tie_loads  8

# The arbiter pool holds at least twice what the release 1.1 revision took: its patch
# (a21o_1, a21oi_1, 2 a22oi_1, 2 and2_1, 10 inv_1, nand2_1, nand2b_1, nand3b_1, 3 nor2_1,
# 2 nor2b_1, o21ai_1 and one flop), its repair (9 buf_4 and 4 resized cells, taken as buf_2)
# and the hold cells on SRAM inputs. With a buf_1, mux2_1 and xor2_1 more it holds every kind
# of a group and counts as one.
set spare_site       {u_pilot_ring.u_pilot_arbiter.*}
set spare_pool {
    sg13g2_a21o_1 2   sg13g2_a21oi_1 2  sg13g2_a22oi_1 4  sg13g2_and2_1 4
    sg13g2_inv_1 20   sg13g2_nand2_1 2  sg13g2_nand2b_1 2 sg13g2_nand3b_1 2
    sg13g2_nor2_1 6   sg13g2_nor2b_1 4  sg13g2_o21ai_1 2  sg13g2_nand3_1 2
    sg13g2_buf_4 18   sg13g2_buf_2 4    sg13g2_buf_1 1    sg13g2_mux2_1 1   sg13g2_xor2_1 1
    sg13g2_dlygate4sd3_1 4  sg13g2_dlygate4sd2_1 2  sg13g2_dlygate4sd1_1 2
}
set spare_pool_flops  4

# A share of the pool at each other site of the revised arbitration, by the cells (or an SRAM's
# pins, after the slash) that mark it.
# Mapped onto this base, the revision's patch needs 15 inv_1, 4 a22oi_1 and a nand3_1, and its
# paths run between the arbiter, the word register and bank 0's address pins.
# On a denser placement the revision's write enable of bank 1 was mapped beside that bank, 230 um
# from the pool, with no spare buffer within reach, so a third share stands at that pin.
set spare_pool_sites {
    word  {u_pilot_ring.commit_words* u_pilot_ring.write_word*}
    bank  {u_pilot_ring.u_bank0.u_macro/A_ADDR*}
    write {u_pilot_ring.u_bank1.u_macro/A_WEN}
}
set spare_site_pool {
    sg13g2_buf_4 6    sg13g2_buf_2 2    sg13g2_inv_1 8    sg13g2_nand2_1 4  sg13g2_nor2_1 4
    sg13g2_a22oi_1 4  sg13g2_a21oi_1 2  sg13g2_o21ai_1 2  sg13g2_and2_1 2   sg13g2_nand3_1 2
    sg13g2_nand2b_1 2 sg13g2_nor2b_1 2  sg13g2_a21o_1 2   sg13g2_dlygate4sd3_1 2
}
set spare_pool_radius 100.0   ;# um, pool flops to the arbiter's cells

# Base nets that the revised arbitration reads keep room for its taps under the fan-out limit of 8.
set eco_tapped_nets {
    u_pilot_ring.rd_req u_pilot_ring.wr_req u_pilot_ring.write_word* u_pilot_ring.read_word*
    u_pilot_ring.commit_words* u_pilot_ring.u_pilot_arbiter.*
}
set eco_tapped_loads 6

# CLOCK TREE
# A small root buffer at the clk pin drives the trunk straight up to the trunk buffers at the
# core centre. Below them, branches and nodes stand over regions of equal load, and taps over
# the free registers, which the tree builder builds below. Every gate drives a tree of its own
# under a root buffer. Only buffers are used, so no inverter pair stands where a buffer serves.
set clock_port          clk
set clock_gate_cell     sg13g2_slgcp_1
set root_cell           sg13g2_buf_8
set trunk_cell          sg13g2_buf_8
set node_cell           sg13g2_buf_16
set tap_cell            sg13g2_buf_8
set branch_cell         sg13g2_buf_16
set branch_regions      8       ;# first cut of the load, one branch buffer each
set node_regions        2       ;# second cut of each, one node buffer each
set tap_size            160     ;# free registers below a tap, at most
set node_span           1400.0  ;# um of star wire from a node, at most
set branch_span         1400.0  ;# um of star wire from a branch, at most
# Six 8-strength trunk buffers load the root as three 16-strength ones did, and each drives one
# or two branches, where a 16-strength one drove four over 1,100 um to a 150 ps edge.
set trunk_count         6       ;# trunk buffers side by side at the core centre
set trunk_spacing       6.24    ;# um between them
set trunk_reach         650.0   ;# um from the trunk to a branch, at most
set tap_margin          5.0     ;# um beyond a macro's halo
set skew_aim            0.12    ;# ns, earliest sink of a branch below the latest sink that gets a pad
set pad_rounds          4       ;# each adds at most one pad to a branch
set pad_margin          0.0     ;# ns, kept between a padded branch and the latest sink
# Pad cells with their delay at the slow corner ahead of a tap, slowest first
set pad_cells           {sg13g2_buf_4 0.17  sg13g2_buf_8 0.13  sg13g2_buf_16 0.10}
set tree_cells          {sg13g2_buf_8 sg13g2_buf_16}
set tree_root_cell      sg13g2_buf_8    ;# root of every net that the builder builds
# Below each gate, cells by load in pF, for edges near 0.11 ns at the slow corner
set gate_tree_cells       {sg13g2_buf_4 0.050  sg13g2_buf_8 0.100  sg13g2_buf_16 0.300}
set gate_tree_upper_cells {sg13g2_buf_16 sg13g2_buf_8}
set large_gate_tree_upper_cells {sg13g2_buf_16 sg13g2_buf_16}
set leaf_fanout         8
set tree_slew           0.135   ;# ns, aim inside the builder's trees
set balance_cells       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# leaf strengths, weakest first
set balance_pad_cells   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# pads ahead of a leaf, slowest first
set balance_band        0.010   ;# ns, leaves this near the latest or earliest sink are worked on
set balance_steps       300
set balance_tolerance   0.003   ;# ns, the latest and earliest sinks may move by this from their best at a change
set clock_insertion_max 1.5     ;# ns, slow corner
set clock_skew_max      0.300   ;# ns, slow corner
set clock_slew_max      0.150   ;# ns, every corner
set clock_trunk_slew_max 0.140  ;# ns, at the trunk buffers' inputs, every corner
set clock_skew_release_max 0.178 ;# ns, slow corner, release layout only: release 1.5's skew

# SCAN ENABLE AND RESET TREES
# Each leaf buffer of these trees is the smallest whose transition at the slow corner stays under
# 0.4 ns at its estimated load, which leaves 0.1 ns of the 0.5 ns data transition limit for the
# routes, because repair never resizes them. The limits are the loads in pF at which each cell's
# rise transition reaches 0.4 ns from a 0.33 ns input in the slow Liberty. Wires are estimated at
# twice the half-perimeter of a buffer and its loads, at the platform's signal capacitance with
# the slow corner's 12%: at 1.5 times a leaf with a clock gate among its loads reached 0.65 ns
# once routed. Leaves whose loads lay on both sides of an SRAM reached 0.52 to 0.79 ns, and are
# split there. Nets above the leaves that span the core keep strong cells: sized for their load,
# the roots' far ends reached 0.88 and 0.99 ns.
set fanout_tree_cells {
    sg13g2_buf_1 0.061  sg13g2_buf_2 0.123  sg13g2_buf_4 0.244  sg13g2_buf_8 0.493  sg13g2_buf_16 0.982
}
set fanout_tree_upper_cells {sg13g2_buf_8 sg13g2_buf_16}   ;# first level above the leaves, then the rest
set fanout_tree_wire_factor 2.0
# A net above the leaves of the scan enable tree in the pilot ring channel was routed at 1,424 um
# for an estimate of about 500 and reached 0.58 ns, so nets above the leaves are sized for
# three times their half-perimeter.
set fanout_tree_upper_wire_factor 3.0
set fanout_tree_local_span  500.0   ;# um, half-perimeter up to which a net above the leaves is sized
set fanout_tree_root_reach  700.0   ;# um from the root to a top cell of the scan enable and reset trees, at most
set fanout_tree_wire_cap    [expr {1.73072e-4 * 1.12}]   ;# pF per um
set scan_tree_fanout    8
set reset_sync_output   {*reset_sync*stage2*}   ;# the synchronizer's last flop, kept as it is
set reset_tree_fanout   8

# TIMING REPAIR
# Each scene's wires carry its corner's capacitance scale, estimated or extracted, as sign-off
# times them, so the margins cover only what the repair's picture still lacks. Before routing
# that is the routes themselves: on the release 1.1 base the worst 20 endpoints moved between
# -0.68 and +0.19 ns from the placed estimate to the routed extraction, the pilot ring's output
# paths losing most on their wires around the banks. After routing only the nets rerouted behind
# the repair are estimated, and the flow may differ from sign-off by 30 ps.
set setup_margin_placed 0.05    ;# light repair after global placement
set setup_margin        0.10    ;# after the tree, on placed estimates: routed slack has read at or above them
set hold_margin         0.10
set placed_slew_margin  10      ;# percent of the slew limit, on placed estimates
set routed_setup_margin 0.10    ;# on extracted wires, after routing
set routed_hold_margin  0.05
set routed_electrical_margin 5    ;# percent of slew and capacitance limits, after routing
set area_recovery_paths 100       ;# percent of the paths with slack that give it for area
set revision_cells {u_pilot_ring.*}

# ROUTING
# Clock nets above the leaves keep to Metal4 and Metal5: with Metal3 as well, every bend took a
# 20 ohm via more, and the trunk nets' far ends reached the 150 ps limit.
set clock_route_layers Metal4-Metal5
set clock_root_layer  Metal4          ;# the root net up the trunk
# The clock layers by direction, blocked in the halo along each side of a macro without pins
set vertical_layers   {Metal4}
set horizontal_layers {Metal5}
set halo_corner_open  14.4   ;# um of a halo strip left open beside a side with pins, two gcells
# Capacity held back for the detailed router, by layer. Metal2 carries most pin access and is
# kept the freest.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell      sg13g2_antennanp

# FILL
# Decap cells break the Metal1 spacing rule M1.b next to routed pins, so only plain fill is used.
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# CHIP SUPPLY
# The static drop is taken with the block fed where an assumed chip grid of horizontal
# TopMetal2 straps crosses the TopMetal1 straps of the same net: VDD and VSS alternate every
# 100 um, so each net has a strap every 200 um.
set chip_strap_pitch  200.0
set chip_strap_offset 50.0     ;# first VDD strap above the die's bottom edge; VSS half a pitch higher
