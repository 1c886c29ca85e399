# The budgeted two-by-two chip with a slice uncore tree well short of the
# core's reference, which takes every response floor below 0
source [file join [file dirname [info script]] .. .. drop twobytwo_budget rules.tcl]

clock_arrival l2slice uncore_clk -earliest 0.010 -reference 0.030
clock_arrival core uncore_clk -earliest 0.040 -reference 0.060
