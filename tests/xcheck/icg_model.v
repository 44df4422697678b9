// Clock gate cell model

// The kit's model of ICGx1_ASAP7_75t_R does not compile in Icarus, so this
// one stands in for it in the project's own simulations. The enable is
// latched while the clock is low, and SE forces it open.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
