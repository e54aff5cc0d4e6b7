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

  // resets
  wire rst_port;
  wire rst_core;

  spr_reset u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_port (rst_port),
    .rst_core (rst_core)
  );

  // intake
  wire        ctrl_halt;
  wire        cq_valid;
  wire [63:0] cq_data;
  wire        cq_pop;
  wire        luma_lit_valid;
  wire [63:0] luma_lit_data;
  wire        luma_lit_pop;
  wire        chroma_lit_valid;
  wire [63:0] chroma_lit_data;
  wire        chroma_lit_pop;
  wire [7:0]  cmd_level;
  wire [7:0]  luma_lit_level;
  wire [7:0]  chroma_lit_level;
  wire        intake_busy;

  spr_intake u_intake (
    .clk              (clk),
    .rst_port         (rst_port),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .ctrl_halt        (ctrl_halt),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .lit_valid        (lit_valid),
    .lit_ready        (lit_ready),
    .lit_data         (lit_data),
    .lit_chroma       (lit_chroma),
    .cq_valid         (cq_valid),
    .cq_data          (cq_data),
    .cq_pop           (cq_pop),
    .luma_lit_valid   (luma_lit_valid),
    .luma_lit_data    (luma_lit_data),
    .luma_lit_pop     (luma_lit_pop),
    .chroma_lit_valid (chroma_lit_valid),
    .chroma_lit_data  (chroma_lit_data),
    .chroma_lit_pop   (chroma_lit_pop),
    .cmd_level        (cmd_level),
    .luma_lit_level   (luma_lit_level),
    .chroma_lit_level (chroma_lit_level),
    .busy             (intake_busy)
  );

  // vector unit
  wire        luma_sq_valid;
  wire        luma_sq_pop;
  wire        luma_sq_mark_cu;
  wire [6:0]  luma_sq_mark_x;
  wire [6:0]  luma_sq_mark_y;
  wire [2:0]  luma_sq_mark_log2w;
  wire [2:0]  luma_sq_mark_log2h;
  wire        luma_sq_mark_ctu;
  wire        luma_sq_slot;
  wire [6:0]  luma_sq_cu_x;
  wire [6:0]  luma_sq_cu_y;
  wire [2:0]  luma_sq_cu_log2w;
  wire [2:0]  luma_sq_cu_log2h;
  wire [12:0] luma_sq_pos;
  wire [12:0] luma_sq_copy;
  wire [12:0] luma_sq_lit;
  wire [8:0]  luma_sq_vx;
  wire [7:0]  luma_sq_vy;
  wire        luma_sq_drop;
  wire        chroma_sq_valid;
  wire        chroma_sq_pop;
  wire        chroma_sq_mark_cu;
  wire [6:0]  chroma_sq_mark_x;
  wire [6:0]  chroma_sq_mark_y;
  wire [2:0]  chroma_sq_mark_log2w;
  wire [2:0]  chroma_sq_mark_log2h;
  wire        chroma_sq_mark_ctu;
  wire        chroma_sq_slot;
  wire [6:0]  chroma_sq_cu_x;
  wire [6:0]  chroma_sq_cu_y;
  wire [2:0]  chroma_sq_cu_log2w;
  wire [2:0]  chroma_sq_cu_log2h;
  wire [12:0] chroma_sq_pos;
  wire [12:0] chroma_sq_copy;
  wire [12:0] chroma_sq_lit;
  wire [8:0]  chroma_sq_vx;
  wire [7:0]  chroma_sq_vy;
  wire        chroma_sq_drop;
  wire        ev_string;
  wire        ev_opcode;
  wire        ev_cu_header;
  wire        ev_no_cu;
  wire        ev_pred_index;
  wire        ev_past_cu;
  wire        vector_busy;

  spr_vector u_vector (
    .clk                  (clk),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .cq_valid             (cq_valid),
    .cq_data              (cq_data),
    .cq_pop               (cq_pop),
    .luma_sq_valid        (luma_sq_valid),
    .luma_sq_pop          (luma_sq_pop),
    .luma_sq_mark_cu      (luma_sq_mark_cu),
    .luma_sq_mark_x       (luma_sq_mark_x),
    .luma_sq_mark_y       (luma_sq_mark_y),
    .luma_sq_mark_log2w   (luma_sq_mark_log2w),
    .luma_sq_mark_log2h   (luma_sq_mark_log2h),
    .luma_sq_mark_ctu     (luma_sq_mark_ctu),
    .luma_sq_slot         (luma_sq_slot),
    .luma_sq_cu_x         (luma_sq_cu_x),
    .luma_sq_cu_y         (luma_sq_cu_y),
    .luma_sq_cu_log2w     (luma_sq_cu_log2w),
    .luma_sq_cu_log2h     (luma_sq_cu_log2h),
    .luma_sq_pos          (luma_sq_pos),
    .luma_sq_copy         (luma_sq_copy),
    .luma_sq_lit          (luma_sq_lit),
    .luma_sq_vx           (luma_sq_vx),
    .luma_sq_vy           (luma_sq_vy),
    .luma_sq_drop         (luma_sq_drop),
    .chroma_sq_valid      (chroma_sq_valid),
    .chroma_sq_pop        (chroma_sq_pop),
    .chroma_sq_mark_cu    (chroma_sq_mark_cu),
    .chroma_sq_mark_x     (chroma_sq_mark_x),
    .chroma_sq_mark_y     (chroma_sq_mark_y),
    .chroma_sq_mark_log2w (chroma_sq_mark_log2w),
    .chroma_sq_mark_log2h (chroma_sq_mark_log2h),
    .chroma_sq_mark_ctu   (chroma_sq_mark_ctu),
    .chroma_sq_slot       (chroma_sq_slot),
    .chroma_sq_cu_x       (chroma_sq_cu_x),
    .chroma_sq_cu_y       (chroma_sq_cu_y),
    .chroma_sq_cu_log2w   (chroma_sq_cu_log2w),
    .chroma_sq_cu_log2h   (chroma_sq_cu_log2h),
    .chroma_sq_pos        (chroma_sq_pos),
    .chroma_sq_copy       (chroma_sq_copy),
    .chroma_sq_lit        (chroma_sq_lit),
    .chroma_sq_vx         (chroma_sq_vx),
    .chroma_sq_vy         (chroma_sq_vy),
    .chroma_sq_drop       (chroma_sq_drop),
    .ev_string            (ev_string),
    .ev_opcode            (ev_opcode),
    .ev_cu_header         (ev_cu_header),
    .ev_no_cu             (ev_no_cu),
    .ev_pred_index        (ev_pred_index),
    .ev_past_cu           (ev_past_cu),
    .busy                 (vector_busy)
  );

  // luma pipe
  wire luma_ev_beat;
  wire luma_ev_stall;
  wire luma_ev_src_range;
  wire luma_ev_src_unready;
  wire luma_busy;

  spr_pipe #(
    .PLANE (0),
    .LANES (LANES)
  ) u_luma (
    .clk            (clk),
    .rst            (rst_core),
    .rst_port       (rst_port),
    .scan_en        (scan_en),
    .sq_valid       (luma_sq_valid),
    .sq_pop         (luma_sq_pop),
    .sq_mark_cu     (luma_sq_mark_cu),
    .sq_mark_x      (luma_sq_mark_x),
    .sq_mark_y      (luma_sq_mark_y),
    .sq_mark_log2w  (luma_sq_mark_log2w),
    .sq_mark_log2h  (luma_sq_mark_log2h),
    .sq_mark_ctu    (luma_sq_mark_ctu),
    .sq_slot        (luma_sq_slot),
    .sq_cu_x        (luma_sq_cu_x),
    .sq_cu_y        (luma_sq_cu_y),
    .sq_cu_log2w    (luma_sq_cu_log2w),
    .sq_cu_log2h    (luma_sq_cu_log2h),
    .sq_pos         (luma_sq_pos),
    .sq_copy        (luma_sq_copy),
    .sq_lit         (luma_sq_lit),
    .sq_vx          (luma_sq_vx),
    .sq_vy          (luma_sq_vy),
    .sq_drop        (luma_sq_drop),
    .lit_head_valid (luma_lit_valid),
    .lit_head_data  (luma_lit_data),
    .lit_pop        (luma_lit_pop),
    .out_valid      (luma_valid),
    .out_ready      (luma_ready),
    .out_data       (luma_data),
    .out_mask       (luma_mask),
    .out_row        (luma_row),
    .out_col        (luma_col),
    .ev_beat        (luma_ev_beat),
    .ev_stall       (luma_ev_stall),
    .ev_src_range   (luma_ev_src_range),
    .ev_src_unready (luma_ev_src_unready),
    .busy           (luma_busy)
  );

  // chroma pipe
  wire chroma_ev_beat;
  wire chroma_ev_src_range;
  wire chroma_ev_src_unready;
  wire chroma_busy;

  spr_pipe #(
    .PLANE (1),
    .LANES (LANES)
  ) u_chroma (
    .clk            (clk),
    .rst            (rst_core),
    .rst_port       (rst_port),
    .scan_en        (scan_en),
    .sq_valid       (chroma_sq_valid),
    .sq_pop         (chroma_sq_pop),
    .sq_mark_cu     (chroma_sq_mark_cu),
    .sq_mark_x      (chroma_sq_mark_x),
    .sq_mark_y      (chroma_sq_mark_y),
    .sq_mark_log2w  (chroma_sq_mark_log2w),
    .sq_mark_log2h  (chroma_sq_mark_log2h),
    .sq_mark_ctu    (chroma_sq_mark_ctu),
    .sq_slot        (chroma_sq_slot),
    .sq_cu_x        (chroma_sq_cu_x),
    .sq_cu_y        (chroma_sq_cu_y),
    .sq_cu_log2w    (chroma_sq_cu_log2w),
    .sq_cu_log2h    (chroma_sq_cu_log2h),
    .sq_pos         (chroma_sq_pos),
    .sq_copy        (chroma_sq_copy),
    .sq_lit         (chroma_sq_lit),
    .sq_vx          (chroma_sq_vx),
    .sq_vy          (chroma_sq_vy),
    .sq_drop        (chroma_sq_drop),
    .lit_head_valid (chroma_lit_valid),
    .lit_head_data  (chroma_lit_data),
    .lit_pop        (chroma_lit_pop),
    .out_valid      (chroma_valid),
    .out_ready      (chroma_ready),
    .out_data       (chroma_data),
    .out_mask       (chroma_mask),
    .out_row        (chroma_row),
    .out_col        (chroma_col),
    .ev_beat        (chroma_ev_beat),
    .ev_stall       (),
    .ev_src_range   (chroma_ev_src_range),
    .ev_src_unready (chroma_ev_src_unready),
    .busy           (chroma_busy)
  );

  // registers
  wire        axi_reset;
  wire        request_toggle;
  wire        request_write;
  wire [11:0] request_address;
  wire [31:0] request_data;
  wire [3:0]  request_strobe;
  wire        acknowledge_toggle;
  wire [31:0] response_data;

  spr_csr u_csr (
    .clk                   (clk),
    .rst                   (rst_core),
    .axi_reset             (axi_reset),
    .request_toggle        (request_toggle),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .request_strobe        (request_strobe),
    .acknowledge_toggle    (acknowledge_toggle),
    .response_data         (response_data),
    .ctrl_halt             (ctrl_halt),
    .intake_busy           (intake_busy),
    .vector_busy           (vector_busy),
    .luma_busy             (luma_busy),
    .chroma_busy           (chroma_busy),
    .cmd_level             (cmd_level),
    .luma_lit_level        (luma_lit_level),
    .chroma_lit_level      (chroma_lit_level),
    .ev_string             (ev_string),
    .ev_opcode             (ev_opcode),
    .ev_cu_header          (ev_cu_header),
    .ev_no_cu              (ev_no_cu),
    .ev_pred_index         (ev_pred_index),
    .ev_past_cu            (ev_past_cu),
    .luma_ev_src_range     (luma_ev_src_range),
    .chroma_ev_src_range   (chroma_ev_src_range),
    .luma_ev_src_unready   (luma_ev_src_unready),
    .chroma_ev_src_unready (chroma_ev_src_unready),
    .luma_ev_beat          (luma_ev_beat),
    .chroma_ev_beat        (chroma_ev_beat),
    .luma_ev_stall         (luma_ev_stall)
  );

  // AXI4-Lite slave
  spr_axil u_axil (
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .rst_core           (rst_core),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .axi_reset          (axi_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
