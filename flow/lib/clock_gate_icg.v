// Clock gate mapped to the kit's ICG

module clock_gate (clk, enable, test_enable, gated_clk);

  input clk;
  input enable;
  input test_enable;
  output gated_clk;

  ICGx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
