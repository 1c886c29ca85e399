module chip (a, z, status);
  input a;
  output z;
  output status;

  cap c0 (.status());
  hub h0 (.a(a), .z(z));
  cap c1 (.status(status));
endmodule
