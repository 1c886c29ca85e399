# A reference clock arrival that is no number
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival leaf vclk -earliest 0.020 -reference none
