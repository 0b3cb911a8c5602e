// Clock gate cell model for netlist simulation
// Liberty's statetable form of the ICG is not read by Yosys, so this stands in for it.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
