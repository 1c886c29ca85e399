module crowd (seed);
  input seed;

  wire [29:0] dat_link;
  wire [19:0] rst_link;

  hub h0 (.seed(seed), .dat_out(dat_link), .rst_out(rst_link));
  spoke p0 (.dat_in(dat_link), .rst_in(rst_link));
endmodule
