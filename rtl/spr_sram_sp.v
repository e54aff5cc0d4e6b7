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

  // Held off during scan shift, when the input registers carry scan data
  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
