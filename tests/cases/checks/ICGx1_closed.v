module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  // a gate that never opens, as if its test enable were lost
  assign GCLK = 1'b0;

endmodule
