source [file join [file dirname [info script]] .. .. twobytwo rules.tcl]
prototype -skip
master core -lef ../../twobytwo/core.lef -def ../../twobytwo/core.def -verilog core.v -sdc ../../twobytwo/core.sdc
