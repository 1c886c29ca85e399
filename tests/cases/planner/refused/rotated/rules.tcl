source [file join [file dirname [info script]] .. .. twobytwo rules.tcl]
prototype -skip
top chip -verilog ../../twobytwo/chip.v -def chip.def -sdc ../../twobytwo/chip.sdc
