# A clock arrival with an option it does not have
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival leaf vclk -earliest 0.020 -reference 0.030 -latest 0.050
