// Simulation model of the fakeram7_64x25 macro
module fakeram7_64x25 (
  output logic [24:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [24:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fakeram7_model #(
    .WIDTH (25),
    .DEPTH (64)
  ) model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
