// Clock gate around the ASAP7 integrated clock-gating cell
module spr_clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule

`ifdef SPR_LOW_POWER
// Clock gate of a macro clock pin (low-power RTL). The strong ICG drives the
// pin as the clock tree's strong buffer does, so that the pin keeps the
// latency and transition of the leaf that the gate hangs on.
module spr_macro_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
`endif
