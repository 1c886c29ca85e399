# Arrangement B's row in small from the two-hop case, without a prototype
set platform $env(FLOW_HOME)/platforms/asap7
set row ../two_hop

tech_lef $platform/lef/asap7_tech_1x_201209.lef
lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

master core -lef $row/core.lef -def $row/core.def -verilog $row/core.v -sdc $row/core.sdc
master slice -lef $row/slice.lef -def $row/slice.def -verilog $row/slice.v -sdc $row/slice.sdc
top row -verilog $row/row.v -def $row/row.def -sdc $row/row.sdc

pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 2
pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 2
corner_keepout 0.5
prototype -density 0.65 -skip
