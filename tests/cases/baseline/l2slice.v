// Small slice master: the port groups of the chip's slice, a few bits each
module l2slice(uncore_clk, uncore_rst_n, mem_req_valid, mem_resp_data,
  home_req_valid, home_req_addr, home_req_ready, home_resp_data,
  east_out_valid, east_out_flit, east_out_ready, east_in_valid, east_in_flit, east_in_ready,
  west_out_valid, west_out_flit, west_out_ready, west_in_valid, west_in_flit, west_in_ready,
  cfg_in_data, cfg_out_data);
  input uncore_clk;
  input uncore_rst_n;
  output mem_req_valid;
  input [1:0] mem_resp_data;
  input home_req_valid;
  input [1:0] home_req_addr;
  output home_req_ready;
  output [1:0] home_resp_data;
  output east_out_valid;
  output [1:0] east_out_flit;
  input east_out_ready;
  input east_in_valid;
  input [1:0] east_in_flit;
  output east_in_ready;
  output west_out_valid;
  output [1:0] west_out_flit;
  input west_out_ready;
  input west_in_valid;
  input [1:0] west_in_flit;
  output west_in_ready;
  input cfg_in_data;
  output cfg_out_data;
  wire [1:0] resp_next;
  wire east_valid_next;

  XOR2xp5_ASAP7_75t_R resp_mix_0 (.A(mem_resp_data[0]), .B(home_req_addr[0]), .Y(resp_next[0]));
  XOR2xp5_ASAP7_75t_R resp_mix_1 (.A(mem_resp_data[1]), .B(home_req_addr[1]), .Y(resp_next[1]));
  DFFHQNx1_ASAP7_75t_R resp_reg_0 (.CLK(uncore_clk), .D(resp_next[0]), .QN(home_resp_data[0]));
  DFFHQNx1_ASAP7_75t_R resp_reg_1 (.CLK(uncore_clk), .D(resp_next[1]), .QN(home_resp_data[1]));
  DFFHQNx1_ASAP7_75t_R mem_valid_reg (.CLK(uncore_clk), .D(home_req_valid), .QN(mem_req_valid));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(uncore_clk), .D(uncore_rst_n), .QN(home_req_ready));
  AND2x2_ASAP7_75t_R east_valid_gate (.A(west_in_valid), .B(uncore_rst_n), .Y(east_valid_next));
  DFFHQNx1_ASAP7_75t_R east_valid_reg (.CLK(uncore_clk), .D(east_valid_next), .QN(east_out_valid));
  DFFHQNx1_ASAP7_75t_R east_flit_reg_0 (.CLK(uncore_clk), .D(west_in_flit[0]), .QN(east_out_flit[0]));
  DFFHQNx1_ASAP7_75t_R east_flit_reg_1 (.CLK(uncore_clk), .D(west_in_flit[1]), .QN(east_out_flit[1]));
  DFFHQNx1_ASAP7_75t_R west_ready_reg (.CLK(uncore_clk), .D(east_out_ready), .QN(west_in_ready));
  DFFHQNx1_ASAP7_75t_R west_valid_reg (.CLK(uncore_clk), .D(east_in_valid), .QN(west_out_valid));
  DFFHQNx1_ASAP7_75t_R west_flit_reg_0 (.CLK(uncore_clk), .D(east_in_flit[0]), .QN(west_out_flit[0]));
  DFFHQNx1_ASAP7_75t_R west_flit_reg_1 (.CLK(uncore_clk), .D(east_in_flit[1]), .QN(west_out_flit[1]));
  DFFHQNx1_ASAP7_75t_R east_ready_reg (.CLK(uncore_clk), .D(west_out_ready), .QN(east_in_ready));
  DFFHQNx1_ASAP7_75t_R cfg_reg (.CLK(uncore_clk), .D(cfg_in_data), .QN(cfg_out_data));
endmodule
