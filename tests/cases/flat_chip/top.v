// Flat chip case: a driver partition, a feedthrough partition and a sink
// partition in a row. The driver's output wire, the feedthrough wire and the
// sink's input wire are one net of 10 + 20 + 30 fF.
module chip (a, y);
  input a;
  output y;
  wire w1, w2;
  drv d0 (.a(a), .y(w1));
  thru t0 (.i(w1), .o(w2));
  sink s0 (.a(w2), .y(y));
endmodule
