module square (c0_a, c0_z, c1_a, c1_z, chain_in, chain_out);
  input c0_a;
  output c0_z;
  input c1_a;
  output c1_z;
  input chain_in;
  output chain_out;

  wire link;

  core c0 (.a(c0_a), .z(c0_z));
  slice s0 (.west_in(link), .east_out(chain_out));
  slice s1 (.west_in(chain_in), .east_out(link));
  core c1 (.a(c1_a), .z(c1_z));
endmodule
