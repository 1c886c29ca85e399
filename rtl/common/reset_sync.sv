// Two-stage reset synchronizer for both edges of an asynchronous reset port.
// Assertion is synchronized as well as release, so every register that takes
// the output changes only at a clock edge and crossings stay ordinary timed
// data. The clock must run while the port is low.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  (* keep *) logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_async;
    rst_n  <= meta_q;
  end

endmodule
