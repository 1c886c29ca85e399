# The two-by-two chip with driven and loaded ends, its own derate and placed buffers
source [file join [file dirname [info script]] twobytwo_inputs.tcl]

# The rule's derate stands over the larger one of the buffer pattern
buffer_cell BUFx2_ASAP7_75t_R -count 3 -wire_rc {0.0323151 0.173323} \
    -ends {BUFx4_ASAP7_75t_R 1.0} -derate 1.05 -spacing even
timing_derate -early 0.95 -late 1.02
timing_derate -early 0.9 -late 1.2 -cells BUF*
