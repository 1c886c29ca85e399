# Clock arrivals of two masters on one clock and of one master on two
# clocks, one of them given ahead of the master lines
clock_arrival leaf vclk -earliest 0.020 -reference 0.030
source [file join [file dirname [info script]] .. .. planner_unit row rules.tcl]

clock_arrival bridge vclk -earliest 0 -reference 0.030
clock_arrival leaf other_clk -earliest 0.050 -reference 0.045
