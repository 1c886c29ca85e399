# A clock arrival without its clock
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival leaf -earliest 0.020 -reference 0.030
