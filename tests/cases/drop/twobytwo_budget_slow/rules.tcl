# The budgeted two-by-two chip with the slice's home_resp[1] driven through
# eight buffers, which moves the home response budgets towards the slice
source [file join [file dirname [info script]] .. twobytwo_budget rules.tcl]
set twobytwo [file join [file dirname [info script]] .. .. planner twobytwo]
set budget [file join [file dirname [info script]] .. twobytwo_budget]
master l2slice -lef $twobytwo/l2slice.lef -def $twobytwo/l2slice.def -verilog l2slice.v -sdc $budget/l2slice.sdc
