# A clock arrival of a master that the rules do not name
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival hub vclk -earliest 0.020 -reference 0.030
