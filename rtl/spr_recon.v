// Luing-SPR string-prediction reconstruction unit, top level
module spr_recon #(
  parameter LANES = 32
) (
  // north: clock, reset, scan
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // west: string commands
  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [63:0]  cmd_data,

  // west: literal pixels
  input  wire         lit_valid,
  output wire         lit_ready,
  input  wire [63:0]  lit_data,
  input  wire         lit_chroma,

  // east: luma groups
  output wire         luma_valid,
  input  wire         luma_ready,
  output wire [255:0] luma_data,
  output wire [31:0]  luma_mask,
  output wire [6:0]   luma_row,
  output wire [1:0]   luma_col,

  // east: chroma groups
  output wire         chroma_valid,
  input  wire         chroma_ready,
  output wire [127:0] chroma_data,
  output wire [7:0]   chroma_mask,
  output wire [5:0]   chroma_row,
  output wire [2:0]   chroma_col,

  // north: AXI4-Lite slave
  input  wire         s_axi_aclk,
  input  wire         s_axi_aresetn,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp
);

endmodule
