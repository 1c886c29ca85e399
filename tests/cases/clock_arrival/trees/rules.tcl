# The budgeted two-by-two chip with clock arrivals of both masters on the
# uncore clock, and of the core alone on the core clock
source [file join [file dirname [info script]] .. .. drop twobytwo_budget rules.tcl]

clock_arrival l2slice uncore_clk -earliest 0.070 -reference 0.085
clock_arrival core uncore_clk -earliest 0.020 -reference 0.045
clock_arrival core core_clk -earliest 0.100 -reference 0.115
