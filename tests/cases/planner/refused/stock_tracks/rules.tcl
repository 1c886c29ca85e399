source [file join [file dirname [info script]] .. .. twobytwo rules.tcl]
prototype -skip
master core -lef ../../twobytwo/core.lef -def core.def -verilog ../../twobytwo/core.v -sdc ../../twobytwo/core.sdc
