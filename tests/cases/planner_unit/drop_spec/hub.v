module hub (a, z);
  input a;
  output z;

  BUFx2_ASAP7_75t_R z_buffer (.A(a), .Y(z));
endmodule
