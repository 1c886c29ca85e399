module receiver (dat_in);
  input [7:0] dat_in;

  wire [7:0] dat_sink;

  BUFx2_ASAP7_75t_R dat_buffer_0 (.A(dat_in[0]), .Y(dat_sink[0]));
  BUFx2_ASAP7_75t_R dat_buffer_1 (.A(dat_in[1]), .Y(dat_sink[1]));
  BUFx2_ASAP7_75t_R dat_buffer_2 (.A(dat_in[2]), .Y(dat_sink[2]));
  BUFx2_ASAP7_75t_R dat_buffer_3 (.A(dat_in[3]), .Y(dat_sink[3]));
  BUFx2_ASAP7_75t_R dat_buffer_4 (.A(dat_in[4]), .Y(dat_sink[4]));
  BUFx2_ASAP7_75t_R dat_buffer_5 (.A(dat_in[5]), .Y(dat_sink[5]));
  BUFx2_ASAP7_75t_R dat_buffer_6 (.A(dat_in[6]), .Y(dat_sink[6]));
  BUFx2_ASAP7_75t_R dat_buffer_7 (.A(dat_in[7]), .Y(dat_sink[7]));
endmodule
