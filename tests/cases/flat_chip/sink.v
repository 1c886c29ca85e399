module sink (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(y));
endmodule
