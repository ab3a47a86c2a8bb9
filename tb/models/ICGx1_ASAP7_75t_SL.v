// the SLVT clock gate that setup repair may swap in at the top: the same function
module ICGx1_ASAP7_75t_SL (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );

endmodule
