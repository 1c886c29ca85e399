// One partition's stage of the serial configuration chain. Bits shift while
// shift is high; commit copies the shift register into the configuration
// register and sets loaded. shift and commit are registered at each stage, so
// the data stand still while the commit pulse travels down the chain.
module cfg_stage #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_shift,
  input  logic         in_data,
  input  logic         in_commit,
  output logic         out_shift,
  output logic         out_data,
  output logic         out_commit,

  output logic [W-1:0] cfg,
  output logic         loaded
);

  logic [W-1:0] shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q    <= '0;
      cfg        <= '0;
      loaded     <= 1'b0;
      out_shift  <= 1'b0;
      out_data   <= 1'b0;
      out_commit <= 1'b0;
    end else begin
      out_shift  <= in_shift;
      out_commit <= in_commit;

      if (in_shift) begin
        out_data <= shift_q[W-1];
        shift_q  <= {shift_q[W-2:0], in_data};
      end

      if (in_commit) begin
        cfg    <= shift_q;
        loaded <= 1'b1;
      end
    end
  end

endmodule
