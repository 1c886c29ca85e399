# The two-by-two drop with an edge blockage over the slice's uncore clock pin
source [file join [file dirname [info script]] .. planner twobytwo_drop rules.tcl]
edge_blockage l2slice N 2.10 2.20 -layers M5
