// Simulation model of the ASAP7 integrated clock gate of drive 8
module ICGx8DC_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable;

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
