module drv (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u2 (.A(n1), .Y(y));
endmodule
