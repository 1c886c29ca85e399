module sender (seed, dat_out);
  input seed;
  output [7:0] dat_out;

  BUFx2_ASAP7_75t_R dat_buffer_0 (.A(seed), .Y(dat_out[0]));
  BUFx2_ASAP7_75t_R dat_buffer_1 (.A(seed), .Y(dat_out[1]));
  BUFx2_ASAP7_75t_R dat_buffer_2 (.A(seed), .Y(dat_out[2]));
  BUFx2_ASAP7_75t_R dat_buffer_3 (.A(seed), .Y(dat_out[3]));
  BUFx2_ASAP7_75t_R dat_buffer_4 (.A(seed), .Y(dat_out[4]));
  BUFx2_ASAP7_75t_R dat_buffer_5 (.A(seed), .Y(dat_out[5]));
  BUFx2_ASAP7_75t_R dat_buffer_6 (.A(seed), .Y(dat_out[6]));
  BUFx2_ASAP7_75t_R dat_buffer_7 (.A(seed), .Y(dat_out[7]));
endmodule
