source [file join [file dirname [info script]] .. .. twobytwo rules.tcl]
prototype -skip
fixed_pin c0 core_clk M5 2.617 17.28
