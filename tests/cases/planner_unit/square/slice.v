module slice (west_in, east_out);
  input west_in;
  output east_out;

  BUFx2_ASAP7_75t_R east_buffer (.A(west_in), .Y(east_out));
endmodule
