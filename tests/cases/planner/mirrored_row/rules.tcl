# One row, the east core mirrored, so the core's E side faces the slice's W
# side in c0 and its E side in c1.  The slice has no pins on the die edge,
# so all its chip nets pass through the cores.
source [file join [file dirname [info script]] .. twobytwo rules.tcl]
top chip -verilog chip.v -def chip.def -sdc ../twobytwo/chip.sdc
edge_blockage l2slice N 0 5.184
edge_blockage l2slice S 0 5.184
