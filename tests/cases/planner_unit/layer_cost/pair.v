module pair (seed);
  input seed;

  wire [7:0] dat_link;

  sender s0 (.seed(seed), .dat_out(dat_link));
  receiver r0 (.dat_in(dat_link));
endmodule
