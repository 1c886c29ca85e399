module pair (ctl0, ctl1, sts0, sts1);
  input ctl0;
  input ctl1;
  output sts0;
  output sts1;

  wire n_east;
  wire n_west;

  leaf l0 (.ctl(ctl0), .rx(n_west), .tx(n_east), .sts(sts0));
  leaf l1 (.ctl(ctl1), .rx(n_east), .tx(n_west), .sts(sts1));
endmodule
