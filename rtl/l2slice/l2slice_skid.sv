// Two-entry receive buffer of one chain link
module l2slice_skid #(
  parameter int W = 79
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         in_valid,
  input  logic [W-1:0] in_data,
  output logic         in_ready,

  output logic         head_valid,
  output logic [W-1:0] head_data,
  input  logic         head_pop
);

  logic [W-1:0] slot_q [2];
  logic         write_q;
  logic         read_q;
  logic [1:0]   count_q;
  logic         ready_q;
  logic         push;
  logic [1:0]   count_next;

  assign in_ready   = ready_q && enable;
  assign push       = in_valid && in_ready;
  assign head_valid = count_q != 2'd0;
  assign head_data  = slot_q[read_q];
  assign count_next = count_q + {1'b0, push} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (push) write_q <= !write_q;
      if (head_pop) read_q <= !read_q;
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (push) slot_q[write_q] <= in_data;
  end

endmodule
