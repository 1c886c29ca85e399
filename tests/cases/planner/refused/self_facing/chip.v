module chip(core_clk, uncore_clk, core_rst_n, a_in, b_in, a_out, b_out);
  input core_clk;
  input uncore_clk;
  input core_rst_n;
  input a_in;
  input b_in;
  output a_out;
  output b_out;
  wire [3:0] r0;
  wire [3:0] r1;
  wire [3:0] r2;
  wire [3:0] r3;
  wire x;
  wire y;
  core c0 (.core_clk(core_clk), .uncore_clk(uncore_clk), .core_rst_n(core_rst_n), .cfg_in(a_in), .cfg_out(x), .home_req(r0), .home_resp(r1));
  core s1 (.core_clk(core_clk), .uncore_clk(uncore_clk), .core_rst_n(core_rst_n), .cfg_in(x), .cfg_out(a_out), .home_req(r1), .home_resp(r0));
  core s0 (.core_clk(core_clk), .uncore_clk(uncore_clk), .core_rst_n(core_rst_n), .cfg_in(b_in), .cfg_out(y), .home_req(r2), .home_resp(r3));
  core c1 (.core_clk(core_clk), .uncore_clk(uncore_clk), .core_rst_n(core_rst_n), .cfg_in(y), .cfg_out(b_out), .home_req(r3), .home_resp(r2));
endmodule
