# The row with straight channels across the core and a heavy wire
source [file join [file dirname [info script]] row_inputs.tcl]
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# The wire is far heavier than the platform's, so that a few tenths of a
# micron between channels show in their floors.
buffer_cell BUFx2_ASAP7_75t_R -count 2 -wire_rc {1.0 1.0}
timing_derate -early 0.95 -late 1.05
timing_derate -early 0.9 -late 1.1 -cells BUF*
timing_derate -early 0.8 -late 1.3 -cells INV*
