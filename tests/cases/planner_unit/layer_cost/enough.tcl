# Eight nets on one edge, with M4 blocked around their ideals but free elsewhere
set platform $env(FLOW_HOME)/platforms/asap7
tech_lef $platform/lef/asap7_tech_1x_201209.lef
lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

master sender -lef sender.lef -def sender.def -verilog sender.v -sdc sender.sdc
master receiver -lef receiver.lef -def receiver.def -verilog receiver.v -sdc receiver.sdc
top pair -verilog pair.v -def pair.def -sdc pair.sdc

pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 1
pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 1
pin_layer M6 -sides {E W} -width 0.032 -depth 0.128 -spacing 1 -cost 1
pin_layer M7 -sides {N S} -width 0.032 -depth 0.128 -spacing 1 -cost 1
corner_keepout 0.48
buffer_cell BUFx2_ASAP7_75t_R
prototype -density 0.65 -skip

# The ideals lie at 4.32, so the nearest free M4 track is 2.328 away
edge_blockage sender E 2.0 6.64 -layers M4
edge_blockage receiver W 2.0 6.64 -layers M4
