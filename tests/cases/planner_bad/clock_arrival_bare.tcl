# A clock arrival with its master alone
source [file join [file dirname [info script]] .. planner_unit row rules.tcl]

clock_arrival leaf
