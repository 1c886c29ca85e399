# The two-by-two drop with mem_resp of s0 fixed on the site of mem_req
source [file join [file dirname [info script]] .. planner twobytwo_drop rules.tcl]
fixed_pin s0 mem_resp M5 8.664 17.280
