# The two-by-two chip with dont_touch on s1_to_s0 and an edge blockage over
# the slice's east_out[0] pin on M7
source [file join [file dirname [info script]] .. planner twobytwo_dont_touch rules.tcl]
edge_blockage l2slice S 4.95 4.97 -layers M7
