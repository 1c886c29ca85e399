# The two-by-two chip with the chip ports s0_mem_req and s1_mem_req renamed
# s0_mem_out and s1_mem_out
source [file join [file dirname [info script]] .. .. planner twobytwo rules.tcl]
top chip -verilog chip.v -def chip.def -sdc [file join [file dirname [info script]] .. .. planner twobytwo chip.sdc]
