# The two-by-two chip of the budget fragment case, without its buffer rule
set platform $env(FLOW_HOME)/platforms/asap7
set chip ../../planner/twobytwo

tech_lef $platform/lef/asap7_tech_1x_201209.lef
lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

master core -lef $chip/core.lef -def $chip/core.def -verilog $chip/core.v -sdc $chip/core.sdc
master l2slice -lef $chip/l2slice.lef -def $chip/l2slice.def -verilog $chip/l2slice.v -sdc $chip/l2slice.sdc
top chip -verilog $chip/chip.v -def $chip/chip.def -sdc $chip/chip.sdc

pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 2
pin_layer M6 -sides {E W} -width 0.032 -depth 0.128 -spacing 2
pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 2
pin_layer M7 -sides {N S} -width 0.032 -depth 0.128 -spacing 2
corner_keepout 0.2
sram_keepout 0.1
reset_ports *rst_n
dont_touch {s1_to_s0[0]} {s1_to_s0[1]}
transition_budget 0.28
