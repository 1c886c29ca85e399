source [file join [file dirname [info script]] .. .. twobytwo rules.tcl]
prototype -skip
top chip -verilog chip.v -def ../../twobytwo/chip.def -sdc ../../twobytwo/chip.sdc
