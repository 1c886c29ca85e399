// Three channel buffers in a row, named as the planner names them
module block (a, y);
  input a;
  output y;
  wire feedthrough0_net0;
  wire feedthrough0_net1;

  BUFx2_ASAP7_75t_R feedthrough0_buffer0 (.A(a), .Y(feedthrough0_net0));
  BUFx2_ASAP7_75t_R feedthrough0_buffer1 (.A(feedthrough0_net0), .Y(feedthrough0_net1));
  BUFx4_ASAP7_75t_R feedthrough1_buffer0 (.A(feedthrough0_net1), .Y(y));
endmodule
