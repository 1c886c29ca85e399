# The row with arrangement B's buffer rule: one buffer, BUFx4 ends and 1 fF
source [file join [file dirname [info script]] row_inputs.tcl]
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

buffer_cell BUFx2_ASAP7_75t_R -count 1 -wire_rc {0.0323151 0.173323} \
    -ends {BUFx4_ASAP7_75t_R 1.0} -derate 1.05 -spacing even
timing_derate -early 0.9 -late 1.1 -cells BUF*
