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

# The leaves near the arbiter were kept at arbiter_leaf_fanout sinks to take the ECO's flops, so
# the revision holds them to the tree's own fan-out limit. The own checks read this file too.
set arbiter_leaf_fanout $leaf_fanout
