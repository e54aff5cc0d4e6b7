// One-read one-write register file macro, 128x64 or 64x64
module spr_rf_1r1w #(
  parameter  DEPTH = 128,
  localparam ADDRESS_BITS = (DEPTH == 128) ? 7 : 6
) (
  input  wire                     clk,
  input  wire                     scan_en,
  input  wire                     we,
  input  wire [ADDRESS_BITS-1:0]  waddr,
  input  wire [63:0]              wdata,
  input  wire                     re,
  input  wire [ADDRESS_BITS-1:0]  raddr,
  output wire [63:0]              rdata
);

  // the macro stays idle during scan shift
  wire write_enable = we & ~scan_en;
  wire read_enable = re & ~scan_en;

  // Low-power RTL: the write clock toggles only in cycles that write and the
  // read clock only in cycles that read; scan shift opens both gates and the
  // enables stay off
`ifdef SPR_LOW_POWER
  wire write_clk;
  wire read_clk;

  spr_macro_gate u_write_gate (
    .clk     (clk),
    .en      (we),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  spr_macro_gate u_read_gate (
    .clk     (clk),
    .en      (re),
    .test_en (scan_en),
    .gclk    (read_clk)
  );
`endif

  generate
    if (DEPTH == 128) begin : macro
      fakeregfile_128x64 u_mem (
        .rdata_out (rdata),
        .wdata_in  (wdata),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
`ifdef SPR_LOW_POWER
        .wclk      (write_clk),
        .rclk      (read_clk)
`else
        .wclk      (clk),
        .rclk      (clk)
`endif
      );
    end else begin : macro
      fakeregfile_64x64 u_mem (
        .rdata_out (rdata),
        .wdata_in  (wdata),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
`ifdef SPR_LOW_POWER
        .wclk      (write_clk),
        .rclk      (read_clk)
`else
        .wclk      (clk),
        .rclk      (clk)
`endif
      );
    end
  endgenerate

endmodule
