source [file join [file dirname [info script]] .. .. twobytwo rules.tcl]
prototype -skip
fixed_pin c0 core_clk M5 2.616 17.28
fixed_pin c1 core_clk M5 8.184 0
