# Refused because no Liberty file describes the ports' driving cell
source [file join [file dirname [info script]] row_inputs.tcl]
liberty buffer_only.lib

buffer_cell BUFx2_ASAP7_75t_R -count 1 -wire_rc {0.0323151 0.173323} -ends {BUFx4_ASAP7_75t_R 1.0}
