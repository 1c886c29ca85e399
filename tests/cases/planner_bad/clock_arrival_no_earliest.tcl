# A clock arrival without its earliest figure
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival leaf vclk -reference 0.030
