# The leaf's supply wiring uses a via that nothing defines
set platform $env(FLOW_HOME)/platforms/asap7
tech_lef $platform/lef/asap7_tech_1x_201209.lef
lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

master bridge -lef ../planner_unit/row/bridge.lef -def ../planner_unit/row/bridge.def \
  -verilog ../planner_unit/row/bridge.v -sdc ../planner_unit/row/bridge.sdc
master leaf -lef ../planner_unit/row/leaf.lef -def undefined_via.def \
  -verilog ../planner_unit/row/leaf.v -sdc ../planner_unit/row/leaf.sdc
top row -verilog ../planner_unit/row/row.v -def ../planner_unit/row/row.def \
  -sdc ../planner_unit/row/row.sdc

pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 2
pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 2
corner_keepout 0.5
buffer_cell BUFx2_ASAP7_75t_R
prototype -density 0.65 -skip

dont_touch n_east
fixed_pin l0 ctl M5 1.224 8.64
fixed_pin l1 ctl M5 24.696 8.64
