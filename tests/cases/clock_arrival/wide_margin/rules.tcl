# The budgeted two-by-two chip with a hold margin above every earliest
# arrival of its prototype
source [file join [file dirname [info script]] .. .. planner twobytwo rules.tcl]
set twobytwo [file join [file dirname [info script]] .. .. planner twobytwo]
set budget [file join [file dirname [info script]] .. .. drop twobytwo_budget]

master core -lef $twobytwo/core.lef -def $twobytwo/core.def -verilog $twobytwo/core.v -sdc $budget/core.sdc
master l2slice -lef $twobytwo/l2slice.lef -def $twobytwo/l2slice.def -verilog $twobytwo/l2slice.v \
    -sdc $budget/l2slice.sdc
hold_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
interface_budget -setup_margin 0.9 -hold_margin 0.06
