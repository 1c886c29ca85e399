# The row with the platform's signal wire, whose floors stay under the budgets
source [file join [file dirname [info script]] row_inputs.tcl]
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

buffer_cell BUFx2_ASAP7_75t_R -count 2 -wire_rc {0.0323151 0.173323} -spacing none
timing_derate -early 0.95 -late 1.05
