// Clock gate model
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enabled;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
