module cap (status);
  output status;

  wire high;

  TIEHIx1_ASAP7_75t_R status_tie (.H(high));
  BUFx2_ASAP7_75t_R status_buffer (.A(high), .Y(status));
endmodule
