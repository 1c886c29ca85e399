# Refused because the only Liberty file describes no cell
source [file join [file dirname [info script]] row_inputs.tcl]
liberty ../transition_budget/units_ns.lib

buffer_cell BUFx2_ASAP7_75t_R -wire_rc {0.0323151 0.173323}
