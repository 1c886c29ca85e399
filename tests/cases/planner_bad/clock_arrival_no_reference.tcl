# A clock arrival without its reference figure
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival leaf vclk -earliest 0.020
