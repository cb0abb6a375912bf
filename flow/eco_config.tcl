source [file join [file dirname [info script]] config.tcl]

# FUNCTIONAL ECO
# Cells of the change are found by name: the arbiter (arbiter_cells in config.tcl), the word
# register it holds for a cycle, and the spares that spares.tcl put beside them.
set word_register_cells [list {u_pilot_ring.word\[*} {u_pilot_ring.write_word\[*}]
set spare_gate_cells    {spare_*}
set spare_tie_cells     {spare_tie_*}
set tie_low_cell        sg13g2_tielo
set tie_high_cell       sg13g2_tiehi

# New gates take a free spare of their own cell within this reach of where their nets pull them,
# and the ECO area is the box round the arbiter, its word register and the spares, widened by
# the margin, in which every new cell must land.
set spare_reach         150.0   ;# um
set eco_area_margin     60.0    ;# um

# Timing repair after the ECO. The new gates are the revised synthesis's smallest cells, and
# their nets run round the ring banks: sign-off timed one such path 0.47 ns slower than the
# flow's extraction did (1.6 ns edges on a gate of the smallest size), against 0.2 ns on the
# base's worst paths. The cells that the ECO touched are therefore held to tighter edges and
# repaired to a wider setup margin; repair can change no other cell.
set eco_slew_margin     75      ;# percent of the slew limit held back, 2.5 ns to 0.63 ns
set eco_setup_margin    0.70    ;# ns, slow corner, on the flow's extraction

# The leaves near the arbiter were kept at arbiter_leaf_fanout sinks to take the ECO's flops, so
# the revision holds them to the tree's own fan-out limit. The own checks read this file too.
set arbiter_leaf_fanout $leaf_fanout
