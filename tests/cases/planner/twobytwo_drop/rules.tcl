source [file join [file dirname [info script]] .. twobytwo rules.tcl]
master l2slice -lef l2slice.lef -def ../twobytwo/l2slice.def -verilog l2slice.v -sdc ../twobytwo/l2slice.sdc
top chip -verilog chip.v -def chip.def -sdc ../twobytwo/chip.sdc
