# The two-by-two chip with a new reset home_rst_n from each slice to its
# core, and edge blockages that leave the core's S side no free site near
# the home link
source [file join [file dirname [info script]] .. .. planner twobytwo rules.tcl]
set twobytwo [file join [file dirname [info script]] .. .. planner twobytwo]
master core -lef core.lef -def $twobytwo/core.def -verilog core.v -sdc $twobytwo/core.sdc
master l2slice -lef l2slice.lef -def $twobytwo/l2slice.def -verilog l2slice.v -sdc $twobytwo/l2slice.sdc
top chip -verilog chip.v -def $twobytwo/chip.def -sdc $twobytwo/chip.sdc
edge_blockage core S 2.30 2.60 -layers M5
edge_blockage core S 2.63 2.89 -layers M5
edge_blockage core S 2.92 2.98 -layers M5
edge_blockage core S 3.01 3.18 -layers M5
edge_blockage core S 3.20 3.60 -layers M5
edge_blockage core S 2.30 2.77 -layers M7
edge_blockage core S 2.79 2.90 -layers M7
edge_blockage core S 2.92 3.03 -layers M7
edge_blockage core S 3.05 3.16 -layers M7
edge_blockage core S 3.18 3.60 -layers M7
