source [file join [file dirname [info script]] .. twobytwo rules.tcl]
dont_touch {s1_to_s0[0]} {s1_to_s0[1]}
