// Behavioural model of the fakeram7_64x25 macro: synchronous read and whole-word write
module fakeram7_64x25 (
  output logic [24:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [24:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [24:0] mem [64];

  // The read returns the old word during a write, as in the platform models.
  // A read without ce_in returns unknown data.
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
