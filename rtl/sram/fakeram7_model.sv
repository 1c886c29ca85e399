// Simulation model shared by the fakeram7 macro wrappers
module fakeram7_model #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  output logic [WIDTH-1:0]         rd_out,
  input  logic [$clog2(DEPTH)-1:0] addr_in,
  input  logic                     we_in,
  input  logic [WIDTH-1:0]         wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  logic [WIDTH-1:0] mem [DEPTH];

  // A write replaces the whole word. The platform's models OR the new word
  // into the old one, which would leave stale bits in a cache line or tag.
  // A read returns the old word during a write, and unknown data without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
