# Two cap tiles at the ends of a row with a hub between them
set platform $env(FLOW_HOME)/platforms/asap7
tech_lef $platform/lef/asap7_tech_1x_201209.lef
lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz

master cap -lef cap.lef -def cap.def -verilog cap.v -sdc block.sdc
master hub -lef hub.lef -def hub.def -verilog hub.v -sdc block.sdc
top chip -verilog chip.v -def chip.def -sdc chip.sdc

pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 2
pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 2
corner_keepout 0.2
buffer_cell BUFx2_ASAP7_75t_R
prototype -skip

# The cap keeps pins on its E side only, there on the M4 tracks at 2.136
# and 3.096, and the hub's W side loses the track at 3.096
edge_blockage cap N 0 2.592
edge_blockage cap S 0 2.592
edge_blockage cap E 0 2.112
edge_blockage cap E 2.160 3.072
edge_blockage cap E 3.120 4.320
edge_blockage hub W 3.000 3.200
