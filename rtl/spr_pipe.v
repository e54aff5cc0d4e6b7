// One plane's pipe, from address generation to the east port
module spr_pipe #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW    = PLANE ? 16 : 8,
  localparam G     = PLANE ? LANES / 4 : LANES,
  localparam WPG   = G * EW / 128,
  localparam NB    = PLANE ? 2 : 4,
  localparam MW    = PLANE ? 2 : 3,
  localparam NM    = 2 * NB,
  localparam NSW   = PLANE ? 2 : 3,
  localparam NP    = NSW + WPG,
  localparam RB    = PLANE ? 6 : 7,
  localparam CB    = PLANE ? 3 : 2
) (
  input  wire            clk,
  input  wire            rst,
  input  wire            rst_port,
  input  wire            scan_en,

  // string queue head
  input  wire            sq_valid,
  output wire            sq_pop,
  input  wire            sq_mark_cu,
  input  wire            sq_mark_ctu,
  input  wire [6:0]      sq_mark_x,
  input  wire [6:0]      sq_mark_y,
  input  wire [2:0]      sq_mark_log2w,
  input  wire [2:0]      sq_mark_log2h,
  input  wire            sq_slot,
  input  wire [6:0]      sq_cu_x,
  input  wire [6:0]      sq_cu_y,
  input  wire [2:0]      sq_cu_log2w,
  input  wire [2:0]      sq_cu_log2h,
  input  wire [12:0]     sq_pos,
  input  wire [12:0]     sq_copy,
  input  wire [12:0]     sq_lit,
  input  wire [8:0]      sq_vx,
  input  wire [7:0]      sq_vy,
  input  wire            sq_drop,

  // literal FIFO head
  input  wire            lit_head_valid,
  input  wire [63:0]     lit_head_data,
  output wire            lit_pop,

  // east port
  output wire            out_valid,
  input  wire            out_ready,
  output wire [EW*G-1:0] out_data,
  output wire [G-1:0]    out_mask,
  output wire [RB-1:0]   out_row,
  output wire [CB-1:0]   out_col,

  // events
  output wire            ev_beat,
  output wire            ev_stall,
  output wire            ev_src_range,
  output wire            ev_src_unready,
  output wire            busy
);

  // Issue descriptor
  wire              d_valid;
  wire              d_preread;
  wire [1:0]        d_kind;
  wire              d_send;
  wire              d_slot;
  wire [6:0]        d_row;
  wire [2:0]        d_col;
  wire [4:0]        d_first;
  wire [5:0]        d_count;
  wire [WPG-1:0]    d_wr;
  wire [3*WPG-1:0]  d_old_age;
  wire [WPG-1:0]    d_old_hold;
  wire [NM-1:0]     d_rd_en;
  wire [8*NM-1:0]   d_rd_addr;
  wire [3*NSW-1:0]  d_src_macro;
  wire [3*NSW-1:0]  d_src_age;
  wire [NSW-1:0]    d_src_which;
  wire [3:0]        d_src_off;
  wire [6:0]        d_hist_d;
  wire [EW*G-1:0]   d_lit;

  wire [4:0]        wbb_count;
  wire              credit_return;

  // Address generation and issue
  // The partial-word flags are not needed here, since a lane outside the mask
  // of a written word always takes the old word.
  spr_addrgen #(.PLANE(PLANE), .LANES(LANES)) u_addrgen (
    .clk            (clk),
    .rst            (rst),
    .sq_valid       (sq_valid),
    .sq_pop         (sq_pop),
    .sq_mark_cu     (sq_mark_cu),
    .sq_mark_ctu    (sq_mark_ctu),
    .sq_mark_x      (sq_mark_x),
    .sq_mark_y      (sq_mark_y),
    .sq_mark_log2w  (sq_mark_log2w),
    .sq_mark_log2h  (sq_mark_log2h),
    .sq_slot        (sq_slot),
    .sq_cu_x        (sq_cu_x),
    .sq_cu_y        (sq_cu_y),
    .sq_cu_log2w    (sq_cu_log2w),
    .sq_cu_log2h    (sq_cu_log2h),
    .sq_pos         (sq_pos),
    .sq_copy        (sq_copy),
    .sq_lit         (sq_lit),
    .sq_vx          (sq_vx),
    .sq_vy          (sq_vy),
    .sq_drop        (sq_drop),
    .lit_head_valid (lit_head_valid),
    .lit_head_data  (lit_head_data),
    .lit_pop        (lit_pop),
    .wbb_count      (wbb_count),
    .credit_return  (credit_return),
    .d_valid        (d_valid),
    .d_preread      (d_preread),
    .d_kind         (d_kind),
    .d_send         (d_send),
    .d_slot         (d_slot),
    .d_row          (d_row),
    .d_col          (d_col),
    .d_first        (d_first),
    .d_count        (d_count),
    .d_wr           (d_wr),
    .d_old_need     (),
    .d_old_age      (d_old_age),
    .d_old_hold     (d_old_hold),
    .d_rd_en        (d_rd_en),
    .d_rd_addr      (d_rd_addr),
    .d_src_macro    (d_src_macro),
    .d_src_age      (d_src_age),
    .d_src_which    (d_src_which),
    .d_src_off      (d_src_off),
    .d_hist_d       (d_hist_d),
    .d_lit          (d_lit),
    .ev_beat        (ev_beat),
    .ev_stall       (ev_stall),
    .ev_src_range   (ev_src_range),
    .ev_src_unready (ev_src_unready),
    .busy           (busy)
  );

  // Sample store and write-back buffer
  wire [NM-1:0]      wbb_oldest_at;
  wire [NM-1:0]      wbb_second_at;
  wire [15:0]        wbb_head_addr;
  wire [255:0]       wbb_head_data;
  wire [1:0]         wbb_leave;
  wire [NP-1:0]      look_en;
  wire [MW*NP-1:0]   look_macro;
  wire [8*NP-1:0]    look_addr;
  wire [NP-1:0]      look_hit;
  wire [128*NP-1:0]  look_data;
  wire [128*NM-1:0]  rd_data;
  wire [NP-1:0]      fwd_hit;
  wire [128*NP-1:0]  fwd_data;

  wire [WPG-1:0]     wb_valid;
  wire [MW*WPG-1:0]  wb_macro;
  wire [8*WPG-1:0]   wb_addr;
  wire [128*WPG-1:0] wb_data;

  spr_store #(.PLANE(PLANE), .LANES(LANES)) u_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .d_rd_en        (d_rd_en),
    .d_rd_addr      (d_rd_addr),
    .d_src_macro    (d_src_macro),
    .d_slot         (d_slot),
    .d_row          (d_row),
    .d_col          (d_col),
    .wbb_oldest_at  (wbb_oldest_at),
    .wbb_second_at  (wbb_second_at),
    .wbb_head_addr  (wbb_head_addr),
    .wbb_head_data  (wbb_head_data),
    .wbb_leave      (wbb_leave),
    .look_en        (look_en),
    .look_macro     (look_macro),
    .look_addr      (look_addr),
    .look_hit       (look_hit),
    .look_data      (look_data),
    .rd_data        (rd_data),
    .fwd_hit        (fwd_hit),
    .fwd_data       (fwd_data)
  );

  spr_wbb #(.PLANE(PLANE), .LANES(LANES)) u_wbb (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (wb_valid),
    .in_macro   (wb_macro),
    .in_addr    (wb_addr),
    .in_data    (wb_data),
    .oldest_at  (wbb_oldest_at),
    .second_at  (wbb_second_at),
    .head_addr  (wbb_head_addr),
    .head_data  (wbb_head_data),
    .leave      (wbb_leave),
    .look_en    (look_en),
    .look_macro (look_macro),
    .look_addr  (look_addr),
    .look_hit   (look_hit),
    .look_data  (look_data),
    .wbb_count  (wbb_count)
  );

  // Align and merge
  wire [EW*G-1:0]   aligned;
  wire [3*EW*G-1:0] line_data;
  wire              merged_push;
  wire [EW*G-1:0]   merged_data;
  wire [G-1:0]      merged_mask;
  wire [6:0]        merged_row;
  wire [2:0]        merged_col;

  spr_align #(.PLANE(PLANE), .LANES(LANES)) u_align (
    .clk         (clk),
    .d_kind      (d_kind),
    .d_first     (d_first),
    .d_src_macro (d_src_macro),
    .d_src_age   (d_src_age),
    .d_src_which (d_src_which),
    .d_src_off   (d_src_off),
    .d_lit       (d_lit),
    .rd_data     (rd_data),
    .fwd_hit     (fwd_hit[NSW-1:0]),
    .fwd_data    (fwd_data[128*NSW-1:0]),
    .line_data   (line_data),
    .aligned     (aligned)
  );

  spr_merge #(.PLANE(PLANE), .LANES(LANES)) u_merge (
    .clk        (clk),
    .rst        (rst),
    .d_valid    (d_valid),
    .d_preread  (d_preread),
    .d_kind     (d_kind),
    .d_send     (d_send),
    .d_slot     (d_slot),
    .d_row      (d_row),
    .d_col      (d_col),
    .d_first    (d_first),
    .d_count    (d_count),
    .d_wr       (d_wr),
    .d_old_age  (d_old_age),
    .d_old_hold (d_old_hold),
    .d_hist_d   (d_hist_d),
    .rd_data    (rd_data),
    .fwd_hit    (fwd_hit[NP-1:NSW]),
    .fwd_data   (fwd_data[128*NP-1:128*NSW]),
    .aligned    (aligned),
    .line_data  (line_data),
    .out_push   (merged_push),
    .out_data   (merged_data),
    .out_mask   (merged_mask),
    .out_row    (merged_row),
    .out_col    (merged_col),
    .wb_valid   (wb_valid),
    .wb_macro   (wb_macro),
    .wb_addr    (wb_addr),
    .wb_data    (wb_data)
  );

  // Output queue and east port
  spr_outq #(.PLANE(PLANE), .LANES(LANES)) u_outq (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .scan_en       (scan_en),
    .push          (merged_push),
    .push_data     (merged_data),
    .push_mask     (merged_mask),
    .push_row      (merged_row),
    .push_col      (merged_col),
    .east_valid    (out_valid),
    .east_ready    (out_ready),
    .east_data     (out_data),
    .east_mask     (out_mask),
    .east_row      (out_row),
    .east_col      (out_col),
    .credit_return (credit_return)
  );

endmodule
