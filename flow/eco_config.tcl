source [file join [file dirname [info script]] config.tcl]

# FUNCTIONAL ECO
# The revision is metal-only: new gates take free spares of their own cell, new registers take
# free flops of the arbiter pool, and constants come from the tie nets already in the base.
set spare_cells_pattern     {spare_*}
set spare_tie_pattern       {spare_tie_*}
set spare_flop_pattern      {*_flop*}
set spare_pool_flop_pattern {spare_pool_*flop*}
set tie_low_cell            sg13g2_tielo
set tie_high_cell           sg13g2_tiehi
set tie_loads               8       ;# loads on one tie cell, as the base keeps them
set fanout_limit            8       ;# the specification's fan-out limit
set antenna_rounds          3       ;# reroutes of nets that break an antenna rule

# A new gate takes the nearest free spare of its own cell. Where that is farther than the reach,
# or none is left, and the spare groups nearby hold the kinds of an equivalent, the gate is
# split into that equivalent. Pins name the gate's own nets; @N is a net between the parts.
set eco_spare_reach         150.0   ;# um
set eco_refine_passes       6       ;# passes that move mapped cells to shorter wires
set spare_equivalents {
    sg13g2_and2_1   {{sg13g2_nand2_1 {A A B B Y @1}} {sg13g2_inv_1 {A @1 Y X}}}
    sg13g2_or2_1    {{sg13g2_nor2_1 {A A B B Y @1}} {sg13g2_inv_1 {A @1 Y X}}}
    sg13g2_xnor2_1  {{sg13g2_xor2_1 {A A B B X @1}} {sg13g2_inv_1 {A @1 Y Y}}}
    sg13g2_a21o_1   {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1 Y @1}} {sg13g2_inv_1 {A @1 Y X}}}
    sg13g2_nand2b_1 {{sg13g2_inv_1 {A A_N Y @1}} {sg13g2_nand2_1 {A @1 B B Y Y}}}
    sg13g2_nor2b_1  {{sg13g2_inv_1 {A B_N Y @1}} {sg13g2_nor2_1 {A A B @1 Y Y}}}
    sg13g2_nand3_1  {{sg13g2_nand2_1 {A A B B Y @1}} {sg13g2_inv_1 {A @1 Y @2}} {sg13g2_nand2_1 {A @2 B C Y Y}}}
    sg13g2_nor3_1   {{sg13g2_nor2_1 {A A B B Y @1}} {sg13g2_inv_1 {A @1 Y @2}} {sg13g2_nor2_1 {A @2 B C Y Y}}}
    sg13g2_nand3b_1 {{sg13g2_inv_1 {A A_N Y @1}} {sg13g2_nand3_1 {A @1 B B C C Y Y}}}
    sg13g2_and3_1   {{sg13g2_nand3_1 {A A B B C C Y @1}} {sg13g2_inv_1 {A @1 Y X}}}
    sg13g2_or3_1    {{sg13g2_nor3_1 {A A B B C C Y @1}} {sg13g2_inv_1 {A @1 Y X}}}
}

# TIMING OF THE REVISION
# Judged on the sign-off corners' parasitics. Repair may only route again, take a spare buffer
# into a net (setup) or a spare delay cell ahead of a pin (hold), never add or resize a cell.
set eco_buffer_cells        {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set eco_buffer_reach        60.0    ;# um, a clone's spare to the loads it takes over
set eco_buffer_far_reach    200.0   ;# um, spare buffer to the driver of a failing path's slowest stage
set eco_electrical_reach    250.0   ;# um, spare buffer to the driver of a net over the slew or capacitance limit
set eco_buffer_behind       20.0    ;# um that such a buffer may stand farther from the loads than the driver
set eco_buffer_allowance    {sg13g2_buf_4 0.0 sg13g2_buf_2 60.0 sg13g2_buf_1 400.0}  ;# um added to a weaker kind's distance
set eco_delay_cells         {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_repair_rounds       5
set eco_repair_paths        20
set eco_stage_min           0.35    ;# ns, the shortest stage that setup repair buffers

# The leaves near the arbiter were kept at arbiter_leaf_fanout sinks, so the revision holds
# them to the tree's own fan-out limit. The own checks read this file too.
set arbiter_leaf_fanout $leaf_fanout
