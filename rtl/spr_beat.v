// Beat walk of one pipe.
// The string at the head of the string queue is cut into beats, copy elements
// first and then literals, each inside one CU row and one destination group and
// with its source on one side of each CU column edge. The first beat is cut
// straight from the queue head, so a string reaches issue one cycle after it is
// queued and strings follow each other without a gap. A skid register takes one
// beat while issue waits, so neither the walk nor the queue pop depends on the
// issue decision.
module spr_beat #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam G = (PLANE == 0) ? LANES : LANES / 4,
  localparam LOG2G = (PLANE == 0) ? 5 : 3,
  localparam LOG2E = (PLANE == 0) ? 4 : 3,
  localparam NSW = (PLANE == 0) ? 3 : 2,
  localparam HIST = 2 * G,
  localparam CTUW = (PLANE == 0) ? 128 : 64,
  localparam ROWB = (PLANE == 0) ? 7 : 6,
  localparam COLB = (PLANE == 0) ? 2 : 3,
  localparam LOG2BLK = (PLANE == 0) ? 2 : 1,
  localparam MAXLOG2W = (PLANE == 0) ? 6 : 5,
  localparam HB = LOG2G + 2,
  localparam RB = 56 + 2 * ROWB + COLB + 2 * LOG2G + HB + LOG2E + 4 * NSW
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
  localparam [5:0] GROUP_MASK = G - 1;

  // string being walked
  reg          active;
  reg          lit_phase;
  reg          has_lit;
  reg [5:0]    col;
  reg [13:0]   row;
  reg [13:0]   last_row;
  reg [5:0]    last_col;
  reg [13:0]   lit_last_row;
  reg [5:0]    lit_last_col;
  reg          slot;
  reg [6:0]    cu_x;
  reg [6:0]    cu_y;
  reg [5:0]    wmask;
  reg [5:0]    hmask;
  reg [8:0]    vx;
  reg [7:0]    vy;
  reg [9:0]    edge_in;
  reg [9:0]    edge_out;
  reg [LOG2G-1:0] edge_out_last;
  reg          drop;
  reg          hist;
  reg          ahead;
  reg [HB-1:0] distance;

  reg          skid_valid;
  reg [RB-1:0] skid;

  // new string from the queue head
  wire [5:0] new_wmask;
  wire [5:0] new_hmask;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : size_mask
      localparam [2:0] BIT = k;
      assign new_wmask[k] = (k < MAXLOG2W) && (sq_cu_log2w > BIT);
      assign new_hmask[k] = (k < MAXLOG2W) && (sq_cu_log2h > BIT);
    end
  endgenerate

  wire [2:0]  new_log2w = (sq_cu_log2w > WIDEST) ? WIDEST : sq_cu_log2w;
  wire [5:0]  new_col = sq_pos[5:0] & new_wmask;
  wire [13:0] new_row = {1'b0, sq_pos} >> new_log2w;
  wire        new_copy = sq_copy != 13'd0;
  wire        new_has_lit = sq_lit != 13'd0;
  wire        new_empty = ~new_copy & ~new_has_lit;

  // last scan positions of the two phases, as row and column
  wire [13:0] copy_end = {1'b0, sq_pos} + {1'b0, sq_copy};
  wire [13:0] copy_last = copy_end - 14'd1;
  wire [13:0] lit_last = copy_end + {1'b0, sq_lit} - 14'd1;
  wire [13:0] phase_last = new_copy ? copy_last : lit_last;
  wire [13:0] new_last_row = phase_last >> new_log2w;
  wire [5:0]  new_last_col = phase_last[5:0] & new_wmask;
  wire [13:0] new_lit_last_row = lit_last >> new_log2w;
  wire [5:0]  new_lit_last_col = lit_last[5:0] & new_wmask;

  // the first beat is bounded by its phase length directly
  wire [5:0]  copy_cap = (sq_copy[12:6] != 7'd0) ? 6'd63 : sq_copy[5:0];
  wire [5:0]  lit_cap = (sq_lit[12:6] != 7'd0) ? 6'd63 : sq_lit[5:0];
  wire [5:0]  new_cap = new_copy ? copy_cap : lit_cap;
  wire [6:0]  new_left_end = {1'b0, new_col} + {1'b0, new_cap};
  wire [5:0]  new_left_last = new_col + new_cap - 6'd1;

  // CU columns where the source enters (-vx) and leaves (W - vx) the CU
  wire [9:0] new_vx = {sq_vx[8], sq_vx};
  wire [9:0] new_edge_in = 10'd0 - new_vx;
  wire [9:0] new_edge_out = {4'd0, new_wmask} + 10'd1 - new_vx;
  wire [LOG2G-1:0] new_edge_out_last = new_wmask[LOG2G-1:0] - sq_vx[LOG2G-1:0];

  // trailing distance d = -(vy * W + vx) in scan order
  wire [15:0] vy_scaled = {{8{sq_vy[7]}}, sq_vy} << new_log2w;
  wire [15:0] new_d = 16'd0 - vy_scaled - {{7{sq_vx[8]}}, sq_vx};
  wire        new_ahead = new_d[15] | (new_d == 16'd0);
  wire        new_hist = ~new_ahead & (new_d <= HIST);

  // cursor: the queue head when no string is open
  wire          take_new = ~active;
  wire          c_none = take_new & new_empty;
  wire          c_lit = take_new ? ~new_copy : lit_phase;
  wire          c_has_lit = take_new ? new_has_lit : has_lit;
  wire [13:0]   c_lit_last_row = take_new ? new_lit_last_row : lit_last_row;
  wire [5:0]    c_lit_last_col = take_new ? new_lit_last_col : lit_last_col;
  wire [5:0]    c_col = take_new ? new_col : col;
  wire [13:0]   c_row = take_new ? new_row : row;
  wire          c_slot = take_new ? sq_slot : slot;
  wire [6:0]    c_cu_x = take_new ? sq_cu_x : cu_x;
  wire [6:0]    c_cu_y = take_new ? sq_cu_y : cu_y;
  wire [5:0]    c_wmask = take_new ? new_wmask : wmask;
  wire [5:0]    c_hmask = take_new ? new_hmask : hmask;
  wire [8:0]    c_vx = take_new ? sq_vx : vx;
  wire [7:0]    c_vy = take_new ? sq_vy : vy;
  wire [9:0]    c_edge_in = take_new ? new_edge_in : edge_in;
  wire [9:0]    c_edge_out = take_new ? new_edge_out : edge_out;
  wire [LOG2G-1:0] c_edge_out_last = take_new ? new_edge_out_last : edge_out_last;
  wire          c_drop = take_new ? sq_drop : drop;
  wire          c_hist = take_new ? new_hist : hist;
  wire          c_ahead = take_new ? new_ahead : ahead;
  wire [HB-1:0] c_distance = take_new ? new_d[HB-1:0] : distance;

  wire [9:0] vx_wide = {c_vx[8], c_vx};
  wire [6:0] width = {c_wmask, 1'b1} & ~{1'b0, c_wmask};

  // Every possible end of the beat is formed at once and the nearest is
  // selected last: the segment of one group in the CU row, the end of the
  // phase, and the two columns where the source crosses a CU edge.
  wire [5:0]  segmask = c_wmask & GROUP_MASK;
  wire [5:0]  seg_last = c_col | segmask;
  wire [6:0]  seg_end = {1'b0, seg_last} + 7'd1;
  wire        seg_wrap = seg_last == c_wmask;

  wire        left_here = take_new | (row == last_row);
  wire [6:0]  left_end = take_new ? new_left_end : {1'b0, last_col} + 7'd1;
  wire [5:0]  left_last = take_new ? new_left_last : last_col;
  wire        left_wrap = left_end == width;

  wire [9:0]  col_wide = {4'd0, c_col};
  wire        src_before = $signed(col_wide) < $signed(c_edge_in);
  wire        src_inside = ~src_before & ($signed(col_wide) < $signed(c_edge_out));
  wire        in_before_seg = $signed(c_edge_in) < $signed({3'd0, seg_end});
  wire        in_before_left = ~left_here | ($signed(c_edge_in) < $signed({3'd0, left_end}));
  wire        out_before_seg = $signed(c_edge_out) < $signed({3'd0, seg_end});
  wire        out_before_left = ~left_here | ($signed(c_edge_out) < $signed({3'd0, left_end}));
  wire        left_first = left_here & (left_end <= seg_end);

  // the source row decides whether the CU edges cut at all
  wire [14:0] srow = {1'b0, c_row} + {{7{c_vy[7]}}, c_vy};
  wire        srow_in = ~srow[14] & ((srow[13:0] & ~{8'd0, c_hmask}) == 14'd0);
  wire        cut_on = ~c_lit & srow_in;

  wire pick_in = cut_on & src_before & in_before_seg & in_before_left;
  wire pick_out = cut_on & src_inside & out_before_seg & out_before_left;
  wire pick_left = left_first & ~pick_in & ~pick_out;
  wire pick_seg = ~left_first & ~pick_in & ~pick_out;

  // next cursor
  wire [5:0]  end_next = ({6{pick_seg}} & seg_end[5:0]) | ({6{pick_left}} & left_end[5:0])
                       | ({6{pick_in}} & c_edge_in[5:0]) | ({6{pick_out}} & c_edge_out[5:0]);
  wire        wrap = (pick_seg & seg_wrap) | (pick_left & left_wrap)
                   | (pick_in & (c_edge_in[6:0] == width)) | (pick_out & (c_vx == 9'd0));

  wire        phase_end = pick_left;
  wire        to_lit = phase_end & ~c_lit & c_has_lit;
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
      col <= wrap ? 6'd0 : end_next;
      row <= wrap ? c_row + 14'd1 : c_row;
    end
    if (produce & (take_new | to_lit)) begin
      last_row <= to_lit ? c_lit_last_row : new_last_row;
      last_col <= to_lit ? c_lit_last_col : new_last_col;
    end
    if (produce & take_new) begin
      has_lit <= new_has_lit;
      lit_last_row <= new_lit_last_row;
      lit_last_col <= new_lit_last_col;
      slot <= sq_slot;
      cu_x <= sq_cu_x;
      cu_y <= sq_cu_y;
      wmask <= new_wmask;
      hmask <= new_hmask;
      vx <= sq_vx;
      vy <= sq_vy;
      edge_in <= new_edge_in;
      edge_out <= new_edge_out;
      edge_out_last <= new_edge_out_last;
      drop <= sq_drop;
      hist <= new_hist;
      ahead <= new_ahead;
      distance <= new_d[HB-1:0];
    end
  end

  // destination, placed by OR because the CU is aligned to its size
  wire [6:0]       abs_x = c_cu_x | {1'b0, c_col};
  wire [6:0]       abs_y = c_cu_y | c_row[6:0];
  wire [ROWB-1:0]  dest_row = abs_y[ROWB-1:0];
  wire [COLB-1:0]  dest_col = abs_x[LOG2G+COLB-1:LOG2G];
  wire [LOG2G-1:0] first = abs_x[LOG2G-1:0];

  wire [LOG2G-1:0] last = ({LOG2G{pick_seg}} & seg_last[LOG2G-1:0]) | ({LOG2G{pick_left}} & left_last[LOG2G-1:0])
                        | ({LOG2G{pick_in}} & ~c_vx[LOG2G-1:0]) | ({LOG2G{pick_out}} & c_edge_out_last);
  wire [LOG2G-1:0] last_lane = c_cu_x[LOG2G-1:0] | last;

  wire [1:0] kind = c_drop ? 2'd3 : c_lit ? 2'd2 : (srow_in & src_inside & c_hist) ? 2'd1 : 2'd0;
  wire       lit_end = c_lit & phase_end;

  // source position in the CTU and its words in the double row
  wire [9:0]       sx = {3'd0, abs_x} + vx_wide;
  wire [8:0]       sy = {2'd0, abs_y} + {c_vy[7], c_vy};
  wire [9:0]       virtual_x = sx + CTUW;
  wire [3:0]       first_word = virtual_x[LOG2E+3:LOG2E];
  wire [LOG2E-1:0] src_off = virtual_x[LOG2E-1:0];
  wire [ROWB-1:0]  src_row = sy[ROWB-1:0];
  wire             src_row_bad = sy[8] | (sy[7:ROWB] != 0);
  wire             src_bad = src_row_bad | virtual_x[9] | (virtual_x[8:LOG2E+4] != 0);
  wire             map_on = ~src_row_bad & (sx[9] | (sx[8:0] < CTUW));
  wire             in_cu = srow_in & src_inside;
  wire             unready_cu = in_cu & c_ahead;
  wire [4:0]       map_row = sy[LOG2BLK+4:LOG2BLK];
  wire [4:0]       block_first = sx[9] ? 5'd0 : sx[LOG2BLK+4:LOG2BLK];

  // source position of the last element, for each possible end
  wire [9:0] sx_last_seg = {3'd0, c_cu_x | {1'b0, seg_last}} + vx_wide;
  wire [9:0] sx_last_left = {3'd0, c_cu_x | {1'b0, left_last}} + vx_wide;
  wire [9:0] sx_last_in = {3'd0, c_cu_x} - 10'd1;
  wire [9:0] sx_last_out = {3'd0, c_cu_x | {1'b0, c_wmask}};
  wire [9:0] sx_last = ({10{pick_seg}} & sx_last_seg) | ({10{pick_left}} & sx_last_left)
                     | ({10{pick_in}} & sx_last_in) | ({10{pick_out}} & sx_last_out);

  wire [NSW-1:0]   src_slot;
  wire [3*NSW-1:0] src_w;

  genvar u;
  generate
    for (u = 0; u < NSW; u = u + 1) begin : source_word
      localparam [3:0] STEP = u;
      wire [3:0] column = first_word + STEP;
      assign src_slot[u] = column[3] ? c_slot : ~c_slot;
      assign src_w[3*u +: 3] = column[2:0];
    end
  endgenerate

  // markers ride on the first beat of their string
  wire       mark_ctu = take_new & sq_mark_ctu;
  wire       mark_cu = take_new & sq_mark_cu;

  wire [RB-1:0] walk_beat = {c_none, kind, c_lit, lit_end, c_slot, dest_row, dest_col, first, last_lane,
                             c_distance, src_off, first_word, src_row, src_slot, src_w,
                             sx_last, block_first, src_bad, map_on, in_cu, unready_cu, map_row,
                             mark_ctu, mark_cu, sq_mark_x, sq_mark_y, sq_mark_log2w, sq_mark_log2h};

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
