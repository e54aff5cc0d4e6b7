// Single-port 256x128 store macro
module spr_sram_sp (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  // Low-power RTL: the clock pin toggles only in cycles in which the macro
  // acts, as its registered chip enable says; scan shift opens the gate and
  // the chip enable stays off
`ifdef SPR_LOW_POWER
  wire macro_clk;

  spr_macro_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );
`endif

  // Held off during scan shift, when the input registers carry scan data
  fakeram_256x128 u_mem (
`ifdef SPR_LOW_POWER
    .clk     (macro_clk),
`else
    .clk     (clk),
`endif
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
