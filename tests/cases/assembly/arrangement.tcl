# CHIP
set top_module    tcr_assembly
set block_cell    tcr
set die_area      {0 0 2042.88 2717.40}

# INSTANCES
# Lower-left corners of the placed outlines. Both are whole multiples of the block's track
# pitches (0.48 um across, 0.42 um up), and the 21.00 um gap between the facing north edges is
# 50 tracks of 0.42 um, so that tuner 1's west and east pins land on tuner 0's tracks.
set instances       {u_tuner0 u_tuner1}
set u_tuner0_orient N
set u_tuner0_origin {40.32 40.32}
set u_tuner0_prefix t0_
set u_tuner1_orient FS
set u_tuner1_origin {40.32 1369.20}
set u_tuner1_prefix t1_
set instance_gap    21.00
set track_pitch_x   0.48
set track_pitch_y   0.42

# CLOCK
set chip_clock        clk
set chip_clock_ports  {t0_clk t1_clk}
set chip_clock_period 7.41

# CHIP GRID
# Horizontal straps across both instances, VDD and VSS alternating, each net every 200 um.
# The straps are 28 um wide, below the 30 um from which TopMetal2 needs slits (Slt.c), so that
# the 26 straps alone cover 25.7% of the die and the chip meets the kit's 25% global TopMetal2
# density (TM2.c) without fill. A crossing with a 2.2 um TopMetal1 strap holds 14 TopVia2 cuts
# in one column.
set supply_nets    {VDD VSS}
set strap_layer    TopMetal2
set strap_via      TopVia2
set strap_width    28.00
set strap_step     100.00
set strap_first_y  90.32
set strap_count    26
set strap_x_range  {40.32 2002.56}
