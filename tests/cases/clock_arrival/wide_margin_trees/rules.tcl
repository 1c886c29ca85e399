# The wide hold margin with a slice uncore tree longer than the core's
# reference, as in a response from the slice to the core
source [file join [file dirname [info script]] .. wide_margin rules.tcl]

clock_arrival l2slice uncore_clk -earliest 0.070 -reference 0.090
clock_arrival core uncore_clk -earliest 0.015 -reference 0.032
