# One master and clock given twice
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival leaf vclk -earliest 0.020 -reference 0.030
clock_arrival bridge vclk -earliest 0.020 -reference 0.030
clock_arrival leaf vclk -earliest 0.025 -reference 0.030
