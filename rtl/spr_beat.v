// Beat walk of one pipe.
// The walk takes the string at the head of the string queue and cuts its copy
// elements and then its literal elements into beats. A beat stays inside one
// CU row and one destination group, and its source stays on one side of each
// CU column edge. The first beat of a string is cut straight from the queue
// head, so a string reaches issue one cycle after it is queued and the next
// string follows without a gap. Each beat carries what issue needs (words,
// macro pairs, error flags), and a skid register takes one beat while issue
// waits, so that neither the walk nor the queue pop depend on the issue decision.
module spr_beat #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam G = (PLANE == 0) ? LANES : LANES / 4,
  localparam LOG2G = (PLANE == 0) ? 5 : 3,
  localparam LOG2E = (PLANE == 0) ? 4 : 3,
  localparam WPG = (PLANE == 0) ? 2 : 1,
  localparam LOG2NB = (PLANE == 0) ? 2 : 1,
  localparam NSW = (PLANE == 0) ? 3 : 2,
  localparam HIST = 2 * G,
  localparam CTUW = (PLANE == 0) ? 128 : 64,
  localparam ROWB = (PLANE == 0) ? 7 : 6,
  localparam COLB = (PLANE == 0) ? 2 : 3,
  localparam LOG2BLK = (PLANE == 0) ? 2 : 1,
  localparam MAXLOG2W = (PLANE == 0) ? 6 : 5,
  localparam CB = LOG2G + 1,
  localparam HB = LOG2G + 2,
  localparam RB = 11 + 2 * ROWB + COLB + LOG2G + CB + HB + LOG2E + 4 * NSW + WPG * NSW + 35
) (
  input  wire          clk,
  input  wire          rst,

  // string queue head
  input  wire          sq_valid,
  output wire          sq_pop,
  input  wire          sq_mark_cu,
  input  wire          sq_mark_ctu,
  input  wire [6:0]    sq_mark_x,
  input  wire [6:0]    sq_mark_y,
  input  wire [2:0]    sq_mark_log2w,
  input  wire [2:0]    sq_mark_log2h,
  input  wire          sq_slot,
  input  wire [6:0]    sq_cu_x,
  input  wire [6:0]    sq_cu_y,
  input  wire [2:0]    sq_cu_log2w,
  input  wire [2:0]    sq_cu_log2h,
  input  wire [12:0]   sq_pos,
  input  wire [12:0]   sq_copy,
  input  wire [12:0]   sq_lit,
  input  wire [8:0]    sq_vx,
  input  wire [7:0]    sq_vy,
  input  wire          sq_drop,

  // beat register at issue
  input  wire          advance,
  output reg           beat_valid,
  output reg  [RB-1:0] beat,
  output wire          busy
);

  localparam [2:0] WIDEST = MAXLOG2W;
  localparam [2:0] GROUP_LOG2 = LOG2G;

  // string being walked
  reg          active;
  reg          lit_phase;
  reg [12:0]   left;
  reg [12:0]   lit_left;
  reg [5:0]    col;
  reg [6:0]    row;
  reg          slot;
  reg [6:0]    cu_x;
  reg [6:0]    cu_y;
  reg [2:0]    log2w;
  reg [2:0]    log2h;
  reg [8:0]    vx;
  reg [7:0]    vy;
  reg          drop;
  reg          hist;
  reg          ahead;
  reg [HB-1:0] distance;

  reg          skid_valid;
  reg [RB-1:0] skid;

  // new string from the queue head
  wire [2:0]  new_log2w = (sq_cu_log2w > MAXLOG2W) ? WIDEST : sq_cu_log2w;
  wire [2:0]  new_log2h = (sq_cu_log2h > MAXLOG2W) ? WIDEST : sq_cu_log2h;
  wire [5:0]  new_col = sq_pos[5:0] & ~(6'h3f << new_log2w);
  wire [6:0]  new_row = sq_pos[{1'b0, new_log2w} +: 7];
  wire        new_copy = sq_copy != 13'd0;
  wire        new_empty = ~new_copy & (sq_lit == 13'd0);
  wire [12:0] new_left = new_copy ? sq_copy : sq_lit;

  // trailing distance d = -(vy * W + vx) in scan order
  wire [15:0] vy_scaled = {{8{sq_vy[7]}}, sq_vy} << new_log2w;
  wire [15:0] new_d = 16'd0 - vy_scaled - {{7{sq_vx[8]}}, sq_vx};
  wire        new_ahead = new_d[15] | (new_d == 16'd0);
  wire        new_hist = ~new_ahead & (new_d <= HIST);

  // cursor: the queue head when no string is open
  wire          take_new = ~active;
  wire          c_lit = take_new ? ~new_copy : lit_phase;
  wire [12:0]   c_left = take_new ? new_left : left;
  wire [12:0]   c_lit_left = take_new ? sq_lit : lit_left;
  wire [5:0]    c_col = take_new ? new_col : col;
  wire [6:0]    c_row = take_new ? new_row : row;
  wire          c_slot = take_new ? sq_slot : slot;
  wire [6:0]    c_cu_x = take_new ? sq_cu_x : cu_x;
  wire [6:0]    c_cu_y = take_new ? sq_cu_y : cu_y;
  wire [2:0]    c_log2w = take_new ? new_log2w : log2w;
  wire [2:0]    c_log2h = take_new ? new_log2h : log2h;
  wire [8:0]    c_vx = take_new ? sq_vx : vx;
  wire [7:0]    c_vy = take_new ? sq_vy : vy;
  wire          c_drop = take_new ? sq_drop : drop;
  wire          c_hist = take_new ? new_hist : hist;
  wire          c_ahead = take_new ? new_ahead : ahead;
  wire [HB-1:0] c_distance = take_new ? new_d[HB-1:0] : distance;
  wire          c_none = take_new & new_empty;

  // elements left in the CU row segment of one group
  wire [2:0] log2seg = (c_log2w < LOG2G) ? c_log2w : GROUP_LOG2;
  wire [6:0] seg = 7'd1 << log2seg;
  wire [6:0] seg_used = {1'b0, c_col} & (seg - 7'd1);
  wire [6:0] seg_left = seg - seg_used;

  // source position relative to the CU
  wire [9:0] sc = {4'd0, c_col} + {c_vx[8], c_vx};
  wire [8:0] srow = {2'd0, c_row} + {c_vy[7], c_vy};
  wire       srow_in = ~srow[8] & ((srow[7:0] >> c_log2h) == 8'd0);
  wire       sc_below_w = sc[9] | ((sc[8:0] >> c_log2w) == 9'd0);
  wire       sc_in = ~sc[9] & sc_below_w;

  // cut where the source crosses a CU column edge
  wire       cut_on = ~c_lit & srow_in & sc_below_w;
  wire [9:0] to_edge = sc[9] ? 10'd0 - sc : (10'd1 << c_log2w) - sc;
  wire [6:0] cut = (to_edge[9:7] != 3'd0) ? 7'd127 : to_edge[6:0];
  wire [6:0] left_cap = (c_left[12:7] != 6'd0) ? 7'd127 : c_left[6:0];

  // beat size
  wire [6:0] n_geometry = (cut_on & (cut < seg_left)) ? cut : seg_left;
  wire [6:0] n_wide = (left_cap < n_geometry) ? left_cap : n_geometry;
  wire [CB-1:0] n = n_wide[CB-1:0];

  // next cursor
  wire [6:0]  col_sum = {1'b0, c_col} + n_wide;
  wire        wrap = (col_sum >> c_log2w) != 7'd0;
  wire        phase_end = c_left == {6'd0, n_wide};
  wire [12:0] left_rest = c_left - {6'd0, n_wide};
  wire        to_lit = phase_end & ~c_lit & (c_lit_left != 13'd0);
  wire        string_end = c_none | (phase_end & ~to_lit);

  // hand-off to issue
  wire has_string = active | sq_valid;
  wire produce = has_string & ~skid_valid;
  assign sq_pop = take_new & sq_valid & ~skid_valid;
  assign busy = has_string | skid_valid;

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (produce) begin
      active <= ~string_end;
    end
  end

  always @(posedge clk) begin
    if (produce) begin
      lit_phase <= c_lit | to_lit;
      left <= to_lit ? c_lit_left : left_rest;
      lit_left <= c_lit_left;
      col <= wrap ? 6'd0 : col_sum[5:0];
      row <= wrap ? c_row + 7'd1 : c_row;
    end
    if (produce & take_new) begin
      slot <= sq_slot;
      cu_x <= sq_cu_x;
      cu_y <= sq_cu_y;
      log2w <= new_log2w;
      log2h <= new_log2h;
      vx <= sq_vx;
      vy <= sq_vy;
      drop <= sq_drop;
      hist <= new_hist;
      ahead <= new_ahead;
      distance <= new_d[HB-1:0];
    end
  end

  // destination; the CU is aligned to its size, so OR places the cursor in it
  wire [6:0]       abs_x = c_cu_x | {1'b0, c_col};
  wire [6:0]       abs_y = c_cu_y | c_row;
  wire [ROWB-1:0]  dest_row = abs_y[ROWB-1:0];
  wire [COLB-1:0]  dest_col = abs_x[LOG2G+COLB-1:LOG2G];
  wire [LOG2G-1:0] first = abs_x[LOG2G-1:0];

  wire [1:0] kind = c_drop ? 2'd3 : c_lit ? 2'd2 : (srow_in & sc_in & c_hist) ? 2'd1 : 2'd0;
  wire       lit_end = c_lit & phase_end;

  // source position in the CTU and its words in the double row
  wire [9:0]       sx = {3'd0, abs_x} + {c_vx[8], c_vx};
  wire [8:0]       sy = {2'd0, abs_y} + {c_vy[7], c_vy};
  wire [9:0]       virtual_x = sx + CTUW;
  wire [3:0]       first_word = virtual_x[LOG2E+3:LOG2E];
  wire [LOG2E-1:0] src_off = virtual_x[LOG2E-1:0];
  wire [ROWB-1:0]  src_row = sy[ROWB-1:0];
  wire             src_bad = sy[8] | (sy[7:ROWB] != 0) | virtual_x[9] | (virtual_x[8:LOG2E+4] != 0);
  wire             in_cu = srow_in & sc_in;
  wire             unready_cu = in_cu & c_ahead;
  wire [4:0]       map_row = sy[LOG2BLK+4:LOG2BLK];

  wire [NSW-1:0]     src_slot;
  wire [3*NSW-1:0]   src_w;
  wire [WPG*NSW-1:0] cand;

  genvar u;
  genvar i;
  generate
    for (u = 0; u < NSW; u = u + 1) begin : source_word
      localparam [3:0] STEP = u;
      wire [3:0] column = first_word + STEP;
      assign src_slot[u] = column[3] ? c_slot : ~c_slot;
      assign src_w[3*u +: 3] = column[2:0];

      // a macro that the old destination word also needs at another address
      for (i = 0; i < WPG; i = i + 1) begin : old_word
        wire [2:0] dest_w;
        if (WPG == 2) begin : pair
          localparam [0:0] HALF = i;
          assign dest_w = {dest_col, HALF};
        end else begin : single
          assign dest_w = dest_col;
        end
        wire same_macro = (src_slot[u] == c_slot) & (column[LOG2NB-1:0] == dest_w[LOG2NB-1:0]);
        wire same_address = (src_row == dest_row) & (column[2:LOG2NB] == dest_w[2:LOG2NB]);
        assign cand[NSW*i+u] = same_macro & ~same_address;
      end
    end
  endgenerate

  // markers ride on the first beat of their string
  wire       mark_ctu = take_new & sq_mark_ctu;
  wire       mark_cu = take_new & sq_mark_cu;
  wire [6:0] mark_x = sq_mark_x;
  wire [6:0] mark_y = sq_mark_y;
  wire [2:0] mark_log2w = sq_mark_log2w;
  wire [2:0] mark_log2h = sq_mark_log2h;

  wire [RB-1:0] walk_beat = {c_none, kind, c_lit, lit_end, c_slot, dest_row, dest_col, first, n,
                             c_distance, src_off, src_row, src_slot, src_w, cand,
                             sx, src_bad, in_cu, unready_cu, map_row,
                             mark_ctu, mark_cu, mark_x, mark_y, mark_log2w, mark_log2h};

  // beat register and skid
  wire load = ~beat_valid | advance;

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load)
        beat_valid <= skid_valid | produce;
      skid_valid <= ~load & (skid_valid | produce);
    end
  end

  always @(posedge clk) begin
    if (load)
      beat <= skid_valid ? skid : walk_beat;
    if (~load & ~skid_valid)
      skid <= walk_beat;
  end

endmodule
