// Address generation of one pipe: beat walk, issue and literal window
module spr_addrgen #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW = (PLANE == 0) ? 8 : 16,
  localparam G = (PLANE == 0) ? LANES : LANES / 4,
  localparam LOG2G = (PLANE == 0) ? 5 : 3,
  localparam LOG2E = (PLANE == 0) ? 4 : 3,
  localparam WPG = (PLANE == 0) ? 2 : 1,
  localparam NB = (PLANE == 0) ? 4 : 2,
  localparam NM = 2 * NB,
  localparam NSW = (PLANE == 0) ? 3 : 2,
  localparam ROWB = (PLANE == 0) ? 7 : 6,
  localparam COLB = (PLANE == 0) ? 2 : 3,
  localparam CB = LOG2G + 1,
  localparam HB = LOG2G + 2,
  localparam RB = 56 + 2 * ROWB + COLB + 2 * LOG2G + HB + LOG2E + 4 * NSW
) (
  input  wire              clk,
  input  wire              rst,

  // string queue head
  input  wire              sq_valid,
  output wire              sq_pop,
  input  wire              sq_mark_cu,
  input  wire              sq_mark_ctu,
  input  wire [6:0]        sq_mark_x,
  input  wire [6:0]        sq_mark_y,
  input  wire [2:0]        sq_mark_log2w,
  input  wire [2:0]        sq_mark_log2h,
  input  wire              sq_slot,
  input  wire [6:0]        sq_cu_x,
  input  wire [6:0]        sq_cu_y,
  input  wire [2:0]        sq_cu_log2w,
  input  wire [2:0]        sq_cu_log2h,
  input  wire [12:0]       sq_pos,
  input  wire [12:0]       sq_copy,
  input  wire [12:0]       sq_lit,
  input  wire [8:0]        sq_vx,
  input  wire [7:0]        sq_vy,
  input  wire              sq_drop,

  // literal FIFO head
  input  wire              lit_head_valid,
  input  wire [63:0]       lit_head_data,
  output wire              lit_pop,

  // datapath state
  input  wire [4:0]        wbb_count,
  input  wire              credit_return,

  // issue descriptor
  output wire              d_valid,
  output wire              d_preread,
  output wire [1:0]        d_kind,
  output wire              d_send,
  output wire              d_slot,
  output wire [6:0]        d_row,
  output wire [2:0]        d_col,
  output wire [4:0]        d_first,
  output wire [5:0]        d_count,
  output wire [WPG-1:0]    d_wr,
  output wire [WPG-1:0]    d_old_need,
  output wire [3*WPG-1:0]  d_old_age,
  output wire [WPG-1:0]    d_old_hold,
  output wire [NM-1:0]     d_rd_en,
  output wire [8*NM-1:0]   d_rd_addr,
  output wire [3*NSW-1:0]  d_src_macro,
  output wire [3*NSW-1:0]  d_src_age,
  output wire [NSW-1:0]    d_src_which,
  output wire [3:0]        d_src_off,
  output wire [6:0]        d_hist_d,
  output wire [G*EW-1:0]   d_lit,

  // events
  output wire              ev_beat,
  output wire              ev_stall,
  output wire              ev_src_range,
  output wire              ev_src_unready,
  output wire              busy
);

  wire          beat_valid;
  wire [RB-1:0] beat;
  wire          advance;
  wire          walk_busy;
  wire [6:0]    lit_avail;
  wire [G*EW-1:0] lit_elements;
  wire          lit_take;
  wire [CB-1:0] lit_take_count;
  wire          lit_take_end;

  spr_beat #(.PLANE(PLANE), .LANES(LANES)) u_beat (
    .clk           (clk),
    .rst           (rst),
    .sq_valid      (sq_valid),
    .sq_pop        (sq_pop),
    .sq_mark_cu    (sq_mark_cu),
    .sq_mark_ctu   (sq_mark_ctu),
    .sq_mark_x     (sq_mark_x),
    .sq_mark_y     (sq_mark_y),
    .sq_mark_log2w (sq_mark_log2w),
    .sq_mark_log2h (sq_mark_log2h),
    .sq_slot       (sq_slot),
    .sq_cu_x       (sq_cu_x),
    .sq_cu_y       (sq_cu_y),
    .sq_cu_log2w   (sq_cu_log2w),
    .sq_cu_log2h   (sq_cu_log2h),
    .sq_pos        (sq_pos),
    .sq_copy       (sq_copy),
    .sq_lit        (sq_lit),
    .sq_vx         (sq_vx),
    .sq_vy         (sq_vy),
    .sq_drop       (sq_drop),
    .advance       (advance),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .busy          (walk_busy)
  );

  spr_issue #(.PLANE(PLANE), .LANES(LANES)) u_issue (
    .clk            (clk),
    .rst            (rst),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .advance        (advance),
    .walk_busy      (walk_busy),
    .lit_avail      (lit_avail),
    .lit_elements   (lit_elements),
    .lit_take       (lit_take),
    .lit_take_count (lit_take_count),
    .lit_take_end   (lit_take_end),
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
    .d_old_need     (d_old_need),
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

  spr_litwin #(.PLANE(PLANE), .LANES(LANES)) u_litwin (
    .clk            (clk),
    .rst            (rst),
    .lit_head_valid (lit_head_valid),
    .lit_head_data  (lit_head_data),
    .lit_pop        (lit_pop),
    .take           (lit_take),
    .take_count     (lit_take_count),
    .take_end       (lit_take_end),
    .avail          (lit_avail),
    .elements       (lit_elements)
  );

endmodule
