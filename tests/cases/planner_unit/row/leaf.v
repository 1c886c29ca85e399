module leaf (ctl, rx, tx, sts);
  input ctl;
  input rx;
  output tx;
  output sts;

  BUFx2_ASAP7_75t_R tx_buffer (.A(ctl), .Y(tx));
  BUFx2_ASAP7_75t_R sts_buffer (.A(rx), .Y(sts));
endmodule
