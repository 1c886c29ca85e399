# Refused because the buffer's tables are indexed by output load first
source [file join [file dirname [info script]] row_inputs.tcl]
liberty load_first.lib

buffer_cell BUFx2_ASAP7_75t_R -wire_rc {0.0323151 0.173323}
