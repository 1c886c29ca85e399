# Refused because the buffer has no transition tables
source [file join [file dirname [info script]] row_inputs.tcl]
liberty no_transition.lib

buffer_cell BUFx2_ASAP7_75t_R -wire_rc {0.0323151 0.173323}
