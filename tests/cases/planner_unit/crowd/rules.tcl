# Fifty nets on one edge, twenty of them resets, with small matching windows
set platform $env(FLOW_HOME)/platforms/asap7
tech_lef $platform/lef/asap7_tech_1x_201209.lef
lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

master hub -lef hub.lef -def hub.def -verilog hub.v -sdc hub.sdc
master spoke -lef spoke.lef -def spoke.def -verilog spoke.v -sdc spoke.sdc
top crowd -verilog crowd.v -def crowd.def -sdc crowd.sdc

pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 1
pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 1
corner_keepout 0.5
buffer_cell BUFx2_ASAP7_75t_R
prototype -density 0.65 -skip
reset_ports *rst*
window -tile 10 -size 3 -stride 2
