# Refused because the ports' driving cell has no transition tables
source [file join [file dirname [info script]] row_inputs.tcl]
liberty buffer_only.lib ends_no_transition.lib

buffer_cell BUFx2_ASAP7_75t_R -count 1 -wire_rc {0.0323151 0.173323} -ends {BUFx4_ASAP7_75t_R 1.0}
