# Clocks, budgets and flow settings the masters must carry, in ps and um

# Clocks
# Both clocks rise together at time zero, the uncore clock at half the rate.
set clock_periods {core_clk 1100 uncore_clk 2200}
set uncertainty_setup 20
set uncertainty_hold  10
set port_driver BUFx4_ASAP7_75t_R
set port_load   1.0

# Resets are bounded by one core period and have no hold check
set reset_max_delay 1100

# Ports of each master
# Columns: port, direction, width, clock of the port's register (or the clock
# a clock port carries), budget clock, output or input delay at -max. Every
# budget has -min 0. A budget clock of "reset" marks a reset port and "-" a
# clock port.
set ports(core) {
  core_clk          in   1  core_clk    -           -
  uncore_clk        in   1  uncore_clk  -           -
  core_rst_n        in   1  core_clk    reset       -
  uncore_rst_n      in   1  uncore_clk  reset       -
  core_halted       out  1  core_clk    core_clk    550
  home_req_valid    out  1  core_clk    uncore_clk  825
  home_req_write    out  1  core_clk    uncore_clk  825
  home_req_addr     out  30 core_clk    uncore_clk  825
  home_req_wdata    out  32 core_clk    uncore_clk  825
  home_req_wmask    out  4  core_clk    uncore_clk  825
  home_core_alive   out  1  core_clk    uncore_clk  825
  home_req_ready    in   1  core_clk    uncore_clk  605
  home_resp_valid   in   1  core_clk    uncore_clk  605
  home_resp_last    in   1  core_clk    uncore_clk  605
  home_resp_data    in   64 core_clk    uncore_clk  605
  home_phase        in   1  core_clk    uncore_clk  605
  home_slice_alive  in   1  core_clk    uncore_clk  605
  cfg_in_shift      in   1  uncore_clk  uncore_clk  770
  cfg_in_data       in   1  uncore_clk  uncore_clk  770
  cfg_in_commit     in   1  uncore_clk  uncore_clk  770
  cfg_out_shift     out  1  uncore_clk  uncore_clk  770
  cfg_out_data      out  1  uncore_clk  uncore_clk  770
  cfg_out_commit    out  1  uncore_clk  uncore_clk  770
}

# The home ports are listed once; with three home ports each gets home0_ to
# home2_ in place of home_.
set ports(l2slice) {
  uncore_clk        in   1  uncore_clk  -           -
  uncore_rst_n      in   1  uncore_clk  reset       -
  home_req_valid    in   1  uncore_clk  uncore_clk  1375
  home_req_write    in   1  uncore_clk  uncore_clk  1375
  home_req_addr     in   30 uncore_clk  uncore_clk  1375
  home_req_wdata    in   32 uncore_clk  uncore_clk  1375
  home_req_wmask    in   4  uncore_clk  uncore_clk  1375
  home_core_alive   in   1  uncore_clk  uncore_clk  1375
  home_req_ready    out  1  uncore_clk  uncore_clk  1595
  home_resp_valid   out  1  uncore_clk  uncore_clk  1595
  home_resp_last    out  1  uncore_clk  uncore_clk  1595
  home_resp_data    out  64 uncore_clk  uncore_clk  1595
  home_phase        out  1  uncore_clk  uncore_clk  1595
  home_slice_alive  out  1  uncore_clk  uncore_clk  1595
  east_out_valid    out  1  uncore_clk  uncore_clk  1430
  east_out_flit     out  79 uncore_clk  uncore_clk  1430
  east_out_ready    in   1  uncore_clk  uncore_clk  1430
  east_in_valid     in   1  uncore_clk  uncore_clk  1430
  east_in_flit      in   79 uncore_clk  uncore_clk  1430
  east_in_ready     out  1  uncore_clk  uncore_clk  1430
  west_out_valid    out  1  uncore_clk  uncore_clk  1430
  west_out_flit     out  79 uncore_clk  uncore_clk  1430
  west_out_ready    in   1  uncore_clk  uncore_clk  1430
  west_in_valid     in   1  uncore_clk  uncore_clk  1430
  west_in_flit      in   79 uncore_clk  uncore_clk  1430
  west_in_ready     out  1  uncore_clk  uncore_clk  1430
  mem_req_valid     out  1  uncore_clk  uncore_clk  1100
  mem_req_ready     in   1  uncore_clk  uncore_clk  1100
  mem_req_write     out  1  uncore_clk  uncore_clk  1100
  mem_req_addr      out  30 uncore_clk  uncore_clk  1100
  mem_req_wdata     out  32 uncore_clk  uncore_clk  1100
  mem_req_wmask     out  4  uncore_clk  uncore_clk  1100
  mem_resp_valid    in   1  uncore_clk  uncore_clk  1100
  mem_resp_last     in   1  uncore_clk  uncore_clk  1100
  mem_resp_data     in   64 uncore_clk  uncore_clk  1100
  cfg_in_shift      in   1  uncore_clk  uncore_clk  770
  cfg_in_data       in   1  uncore_clk  uncore_clk  770
  cfg_in_commit     in   1  uncore_clk  uncore_clk  770
  cfg_out_shift     out  1  uncore_clk  uncore_clk  770
  cfg_out_data      out  1  uncore_clk  uncore_clk  770
  cfg_out_commit    out  1  uncore_clk  uncore_clk  770
}

# Chip ports of the top, by the first pattern and direction that match
# Columns as above, with a pattern in place of the port and width.
set top_rules {
  *_core_clk        in   core_clk    -           -
  *_uncore_clk      in   uncore_clk  -           -
  *_core_rst_n      in   core_clk    reset       -
  *_uncore_rst_n    in   uncore_clk  reset       -
  *_core_halted     out  core_clk    core_clk    550
  *                 in   uncore_clk  uncore_clk  1100
  *                 out  uncore_clk  uncore_clk  1100
}

# Footprint and areas of every master
set footprint {
  FOOTPRINT_W 76.032 FOOTPRINT_H 77.76 ROW_MARGIN_X 0.54 ROW_MARGIN_Y 0.54
  DIE_AREA {0 0 76.032 77.76} CORE_AREA {0.54 0.54 75.492 77.22}
}
set footprint_step_x 1.728
set footprint_step_y 8.64

# Stock pin placer layers and the pin layers' tracks
set pin_layers {IO_PLACER_H M4 IO_PLACER_V M5}
set tracks {
  M4 {pitch 0.048 offset 0.024 direction horizontal}
  M5 {pitch 0.048 offset 0.024 direction vertical}
  M6 {pitch 0.064 offset 0.032 direction horizontal}
  M7 {pitch 0.064 offset 0.032 direction vertical}
}

# Partition power grid
set pdn_stripes {
  M1 {-width 0.018 -pitch 0.54 -offset 0 -followpins}
  M2 {-width 0.018 -pitch 0.54 -offset 0 -followpins}
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  M7 {-width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7}}
set pdn_cut_pitch {M6 M7 {0.34 0.08}}
set pdn_pin_layer M7
set sram_halo {2.0 2.0 2.0 2.0}
