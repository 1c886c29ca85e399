// Simulation model of the fakeram7_64x21 macro with whole-word writes
module fakeram7_64x21 (
  output reg  [20:0] rd_out,
  input       [5:0]  addr_in,
  input              we_in,
  input       [20:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [20:0] mem [0:63];

  // A write replaces the whole word. The platform's own model of this macro
  // ORs the new word into the old one, so a tag could never be replaced.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
