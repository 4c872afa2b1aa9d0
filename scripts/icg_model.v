// Clock gate stand-in, the same on both sides of a proof
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
