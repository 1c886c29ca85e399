# A clock arrival given with its unit
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival leaf vclk -earliest 20ps -reference 0.030
