# The row with the heavy wire, two buffers and ends of BUFx2 and 2.5 fF
source [file join [file dirname [info script]] row_inputs.tcl]
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

buffer_cell BUFx2_ASAP7_75t_R -count 2 -wire_rc {1.0 1.0} -ends {BUFx2_ASAP7_75t_R 2.5} -spacing even
timing_derate -early 0.95 -late 1.05
timing_derate -early 0.9 -late 1.1 -cells BUF*
