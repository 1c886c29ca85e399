# The two-by-two chip with the platform's signal wire and the global derate
source [file join [file dirname [info script]] twobytwo_inputs.tcl]

buffer_cell BUFx2_ASAP7_75t_R -count 3 -wire_rc {0.0323151 0.173323}
timing_derate -early 0.95 -late 1.05
