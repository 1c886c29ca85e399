# The budgeted two-by-two chip with clock arrivals of the capturing master
# only, on either clock
source [file join [file dirname [info script]] .. .. drop twobytwo_budget rules.tcl]

clock_arrival core uncore_clk -earliest 0.030 -reference 0.010
clock_arrival l2slice core_clk -earliest 0.090 -reference 0.060
