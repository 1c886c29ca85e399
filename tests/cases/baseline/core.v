// Small core master: the port groups of the chip's core, a few bits each
module core(core_clk, uncore_clk, core_rst_n, uncore_rst_n, core_halted,
  home_req_valid, home_req_addr, home_req_ready, home_resp_data,
  cfg_in_data, cfg_out_data);
  input core_clk;
  input uncore_clk;
  input core_rst_n;
  input uncore_rst_n;
  output core_halted;
  output home_req_valid;
  output [1:0] home_req_addr;
  input home_req_ready;
  input [1:0] home_resp_data;
  input cfg_in_data;
  output cfg_out_data;
  wire ready_gated;
  wire halt_next;

  AND2x2_ASAP7_75t_R ready_gate (.A(home_req_ready), .B(core_rst_n), .Y(ready_gated));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(ready_gated), .QN(home_req_valid));
  DFFHQNx1_ASAP7_75t_R addr_reg_0 (.CLK(core_clk), .D(home_resp_data[0]), .QN(home_req_addr[0]));
  DFFHQNx1_ASAP7_75t_R addr_reg_1 (.CLK(core_clk), .D(home_resp_data[1]), .QN(home_req_addr[1]));
  INVx1_ASAP7_75t_R halt_inv (.A(uncore_rst_n), .Y(halt_next));
  DFFHQNx1_ASAP7_75t_R halted_reg (.CLK(core_clk), .D(halt_next), .QN(core_halted));
  DFFHQNx1_ASAP7_75t_R cfg_reg (.CLK(uncore_clk), .D(cfg_in_data), .QN(cfg_out_data));
endmodule
