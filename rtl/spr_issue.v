// Issue stage of one pipe.
// The beat in the beat register issues when its literals are in the window,
// a credit is free, the write-back buffer can take its words, and none of its
// store source words was written by one of the last two slots. The ages of
// its words come from a record of the destination words of the last seven
// slots, and an old word that shares a macro with a source word at another
// address is read by a slot of its own just before the beat.
module spr_issue #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW = (PLANE == 0) ? 8 : 16,
  localparam G = (PLANE == 0) ? LANES : LANES / 4,
  localparam LOG2G = (PLANE == 0) ? 5 : 3,
  localparam LOG2E = (PLANE == 0) ? 4 : 3,
  localparam WPG = (PLANE == 0) ? 2 : 1,
  localparam NB = (PLANE == 0) ? 4 : 2,
  localparam LOG2NB = (PLANE == 0) ? 2 : 1,
  localparam NM = 2 * NB,
  localparam NSW = (PLANE == 0) ? 3 : 2,
  localparam WBB = (PLANE == 0) ? 24 : 12,
  localparam OUTQ = 10,
  localparam CTUW = (PLANE == 0) ? 128 : 64,
  localparam ROWB = (PLANE == 0) ? 7 : 6,
  localparam COLB = (PLANE == 0) ? 2 : 3,
  localparam LOG2BLK = (PLANE == 0) ? 2 : 1,
  localparam CB = LOG2G + 1,
  localparam HB = LOG2G + 2,
  localparam RB = 56 + 2 * ROWB + COLB + 2 * LOG2G + HB + LOG2E + 4 * NSW
) (
  input  wire              clk,
  input  wire              rst,

  // beat register
  input  wire              beat_valid,
  input  wire [RB-1:0]     beat,
  output wire              advance,
  input  wire              walk_busy,

  // literal window
  input  wire [6:0]        lit_avail,
  input  wire [G*EW-1:0]   lit_elements,
  output wire              lit_take,
  output wire [CB-1:0]     lit_take_count,
  output wire              lit_take_end,

  // datapath state
  input  wire [4:0]        wbb_count,
  input  wire              credit_return,

  // issue descriptor
  output reg               d_valid,
  output reg               d_preread,
  output reg  [1:0]        d_kind,
  output reg               d_send,
  output reg               d_slot,
  output reg  [6:0]        d_row,
  output reg  [2:0]        d_col,
  output reg  [4:0]        d_first,
  output reg  [5:0]        d_count,
  output reg  [WPG-1:0]    d_wr,
  output reg  [WPG-1:0]    d_old_need,
  output reg  [3*WPG-1:0]  d_old_age,
  output reg  [WPG-1:0]    d_old_hold,
  output reg  [NM-1:0]     d_rd_en,
  output reg  [8*NM-1:0]   d_rd_addr,
  output reg  [3*NSW-1:0]  d_src_macro,
  output reg  [3*NSW-1:0]  d_src_age,
  output reg  [NSW-1:0]    d_src_which,
  output reg  [3:0]        d_src_off,
  output reg  [6:0]        d_hist_d,
  output reg  [G*EW-1:0]   d_lit,

  // events
  output reg               ev_beat,
  output reg               ev_stall,
  output reg               ev_src_range,
  output reg               ev_src_unready,
  output reg               busy
);

  localparam DEPTH = 7;
  localparam MB = 1 + LOG2NB;

  // beat fields
  wire                 none;
  wire [1:0]           kind;
  wire                 lit;
  wire                 lit_end;
  wire                 slot;
  wire [ROWB-1:0]      row;
  wire [COLB-1:0]      col;
  wire [LOG2G-1:0]     first;
  wire [LOG2G-1:0]     last;
  wire [HB-1:0]        distance;
  wire [LOG2E-1:0]     src_off;
  wire [3:0]           first_word;
  wire [ROWB-1:0]      src_row;
  wire [NSW-1:0]       src_slot;
  wire [3*NSW-1:0]     src_w;
  wire [9:0]           sx_last;
  wire [4:0]           block_first;
  wire                 src_bad;
  wire                 map_on;
  wire                 in_cu;
  wire                 unready_cu;
  wire [4:0]           map_row;
  wire                 mark_ctu;
  wire                 mark_cu;
  wire [6:0]           mark_x;
  wire [6:0]           mark_y;
  wire [2:0]           mark_log2w;
  wire [2:0]           mark_log2h;

  assign {none, kind, lit, lit_end, slot, row, col, first, last,
          distance, src_off, first_word, src_row, src_slot, src_w,
          sx_last, block_first, src_bad, map_on, in_cu, unready_cu, map_row,
          mark_ctu, mark_cu, mark_x, mark_y, mark_log2w, mark_log2h} = beat;

  wire work = beat_valid & ~none;
  wire writes = kind != 2'd3;
  wire store = kind == 2'd0;

  // destination words and the ones that keep old elements
  wire [CB-1:0]  count = {1'b0, last} - {1'b0, first} + 1'b1;
  wire [WPG-1:0] touched;
  wire [WPG-1:0] covered;
  wire           first_start = first[LOG2E-1:0] == 0;
  wire           last_end = &last[LOG2E-1:0];

  genvar i;

  generate
    if (WPG == 2) begin : pair_words
      assign touched = {last[LOG2E], ~first[LOG2E]};
      assign covered[0] = ~first[LOG2E] & first_start & (last[LOG2E] | last_end);
      assign covered[1] = last[LOG2E] & last_end & (~first[LOG2E] | first_start);
    end else begin : single_word
      assign touched = 1'b1;
      assign covered = first_start & last_end;
    end
  endgenerate

  wire [WPG-1:0] word_wr = touched & {WPG{writes}};
  wire [WPG-1:0] old_need = word_wr & ~covered;

  // source words that the beat reaches
  wire [3:0]     last_word = {~sx_last[LOG2E+3], sx_last[LOG2E+2:LOG2E]};
  wire [3:0]     src_span = last_word - first_word;
  wire [NSW-1:0] src_need;

  genvar u;
  generate
    for (u = 0; u < NSW; u = u + 1) begin : need_word
      localparam [3:0] STEP = u;
      if (u == 0) begin : head
        assign src_need[u] = store;
      end else begin : tail
        assign src_need[u] = store & (src_span >= STEP);
      end
    end
  endgenerate

  // destination words of the last seven slots
  localparam SRC_AGES = 5;
  localparam OLD_AGES = 6;
  reg             rec_slot [0:OLD_AGES-1];
  reg [ROWB-1:0]  rec_row  [0:OLD_AGES-1];
  reg [COLB-1:0]  rec_col  [0:OLD_AGES-1];
  reg [WPG-1:0]   rec_wr   [0:DEPTH-1];

  // ages: hit bit a means the slot issued a + 1 cycles ago wrote the word
  wire [SRC_AGES*NSW-1:0] src_hit;
  wire [OLD_AGES*WPG-1:0] old_hit;

  genvar a;
  generate
    for (a = 0; a < SRC_AGES; a = a + 1) begin : source_record
      for (u = 0; u < NSW; u = u + 1) begin : source
        wire [2:0] w = src_w[3*u +: 3];
        wire written;
        wire [COLB-1:0] group;
        if (WPG == 2) begin : pair
          assign written = rec_wr[a][w[0]];
          assign group = w[2:1];
        end else begin : single
          assign written = rec_wr[a][0];
          assign group = w;
        end
        assign src_hit[SRC_AGES*u+a] = written & (rec_slot[a] == src_slot[u]) & (rec_row[a] == src_row) & (rec_col[a] == group);
      end
    end
    for (a = 0; a < OLD_AGES; a = a + 1) begin : old_record
      for (i = 0; i < WPG; i = i + 1) begin : old
        assign old_hit[OLD_AGES*i+a] = rec_wr[a][i] & (rec_slot[a] == slot) & (rec_row[a] == row) & (rec_col[a] == col);
      end
    end
  endgenerate

  wire [NSW-1:0]   src_near;
  wire [NSW-1:0]   src_read;
  wire [3*NSW-1:0] src_age;
  wire [WPG-1:0]   old_read;
  wire [WPG-1:0]   old_pre;
  wire [3*WPG-1:0] old_age;

  generate
    for (u = 0; u < NSW; u = u + 1) begin : source_age
      wire [SRC_AGES-1:0] hit = src_hit[SRC_AGES*u +: SRC_AGES];
      assign src_near[u] = src_need[u] & (hit[0] | hit[1]);
      assign src_read[u] = src_need[u] & (hit[4:0] == 5'd0);
      assign src_age[3*u +: 3] = hit[2] ? 3'd3 : hit[3] ? 3'd4 : hit[4] ? 3'd5 : 3'd0;
    end
    for (i = 0; i < WPG; i = i + 1) begin : old_age_word
      wire [OLD_AGES-1:0] hit = old_hit[OLD_AGES*i +: OLD_AGES];
      assign old_read[i] = old_need[i] & (hit[5:0] == 6'd0);
      assign old_pre[i] = old_need[i] & (hit[4:0] == 5'd0);
      assign old_age[3*i +: 3] = ~old_need[i] ? 3'd0 : hit[0] ? 3'd1 : hit[1] ? 3'd2 : hit[2] ? 3'd3 : hit[3] ? 3'd4 : hit[4] ? 3'd5 : hit[5] ? 3'd6 : 3'd0;
    end
  endgenerate

  // banks, rotated by row, and addresses
  wire [LOG2NB*NSW-1:0] src_bank;
  wire [8*NSW-1:0]      src_addr;
  wire [3*WPG-1:0]      dest_w;
  wire [LOG2NB*WPG-1:0] dest_bank;
  wire [8*WPG-1:0]      dest_addr;

  generate
    for (u = 0; u < NSW; u = u + 1) begin : source_bank
      assign src_bank[LOG2NB*u +: LOG2NB] = src_w[3*u +: LOG2NB] + src_row[LOG2NB-1:0];
      assign src_addr[8*u +: 8] = {src_row, src_w[3*u+LOG2NB +: 3-LOG2NB]};
    end
    for (i = 0; i < WPG; i = i + 1) begin : dest_bank_word
      if (WPG == 2) begin : pair
        localparam [0:0] HALF = i;
        assign dest_w[3*i +: 3] = {col, HALF};
      end else begin : single
        assign dest_w[3*i +: 3] = col;
      end
      assign dest_bank[LOG2NB*i +: LOG2NB] = dest_w[3*i +: LOG2NB] + row[LOG2NB-1:0];
      assign dest_addr[8*i +: 8] = {row, dest_w[3*i+LOG2NB +: 3-LOG2NB]};
    end
  endgenerate

  // old and source words on one macro at different addresses
  wire [WPG*NSW-1:0] cand;

  generate
    for (u = 0; u < NSW; u = u + 1) begin : pair_source
      for (i = 0; i < WPG; i = i + 1) begin : pair_old
        wire same_macro = (src_slot[u] == slot) & (src_bank[LOG2NB*u +: LOG2NB] == dest_bank[LOG2NB*i +: LOG2NB]);
        wire same_address = src_addr[8*u +: 8] == dest_addr[8*i +: 8];
        assign cand[NSW*i+u] = same_macro & ~same_address;
      end
    end
  endgenerate

  // An old word on a source word's macro at another address is read one
  // slot early into the hold register. The record moves on by that slot, so
  // the pre-read takes the words that will not be forwarded at the beat.
  reg  hold;
  wire conflict;

  generate
    if (WPG == 2) begin : pair_conflict
      assign conflict = ~hold & (|(cand & {{NSW{old_read[1]}}, {NSW{old_read[0]}}} & {src_read, src_read}));
    end else begin : single_conflict
      assign conflict = ~hold & (|(cand & {NSW{old_read[0]}} & src_read));
    end
  endgenerate

  // capacity, credits and literals
  reg  [3:0] credits;
  reg  [4:0] inflight;
  wire [1:0] words = {1'b0, word_wr[0]} + ((WPG == 2) ? {1'b0, word_wr[WPG-1]} : 2'd0);
  wire [5:0] demand = {1'b0, wbb_count} + {1'b0, inflight} + {4'd0, words};
  wire       room = demand <= WBB;
  wire       credit = ~writes | (credits != 4'd0);
  wire       literals = ~lit | (lit_avail >= {{(7-CB){1'b0}}, count});
  wire       near = |src_near;

  wire ready = work & room & credit & literals & ~near;
  wire beat_go = ready & ~conflict;
  wire preread_go = ready & conflict;
  wire issue = beat_go | preread_go;

  assign advance = beat_go | (beat_valid & none);
  assign lit_take = beat_go & lit;
  assign lit_take_count = count;
  assign lit_take_end = lit_end;

  // macro reads
  wire [WPG-1:0] old_request = conflict ? old_pre : (old_read & {WPG{~hold}});
  wire [NSW-1:0] src_request = src_read & {NSW{~conflict}};
  wire [NM-1:0]  read_en;
  wire [8*NM-1:0] read_addr;

  genvar m;
  generate
    for (m = 0; m < NM; m = m + 1) begin : macro
      localparam [MB-1:0] INDEX = m;
      wire [NSW-1:0] src_on;
      wire [WPG-1:0] old_on;
      wire [8*NSW-1:0] src_address;
      wire [8*WPG-1:0] old_address;
      for (u = 0; u < NSW; u = u + 1) begin : source
        assign src_on[u] = src_request[u] & ({src_slot[u], src_bank[LOG2NB*u +: LOG2NB]} == INDEX);
        assign src_address[8*u +: 8] = {8{src_on[u]}} & src_addr[8*u +: 8];
      end
      for (i = 0; i < WPG; i = i + 1) begin : old
        assign old_on[i] = old_request[i] & ({slot, dest_bank[LOG2NB*i +: LOG2NB]} == INDEX);
        assign old_address[8*i +: 8] = {8{old_on[i]}} & dest_addr[8*i +: 8];
      end

      // a source word and an old word on one macro share its address
      wire [7:0] address_or;
      if (WPG == 2) begin : pair_or
        if (NSW == 3) begin : three
          assign address_or = src_address[7:0] | src_address[15:8] | src_address[23:16] | old_address[7:0] | old_address[15:8];
        end else begin : two
          assign address_or = src_address[7:0] | src_address[15:8] | old_address[7:0] | old_address[15:8];
        end
      end else begin : single_or
        assign address_or = src_address[7:0] | src_address[15:8] | old_address[7:0];
      end
      assign read_en[m] = (|src_on) | (|old_on);
      assign read_addr[8*m +: 8] = address_or;
    end
  endgenerate

  // rebuilt map, with the beat's own marker applied from its first cycle at issue
  reg  [31:0] map [0:31];
  wire [31:0] mark_cols;
  wire [31:0] mark_rows;

  genvar c;
  generate
    for (c = 0; c < 32; c = c + 1) begin : mark_block
      localparam integer ORIGIN = c << LOG2BLK;
      localparam [6:0] START = ORIGIN[6:0];
      assign mark_cols[c] = ((START ^ mark_x) >> mark_log2w) == 7'd0;
      assign mark_rows[c] = ((START ^ mark_y) >> mark_log2h) == 7'd0;
    end
  endgenerate

  integer r;
  always @(posedge clk) begin
    for (r = 0; r < 32; r = r + 1) begin
      if (rst | (beat_valid & mark_ctu))
        map[r] <= 32'd0;
      else if (beat_valid & mark_cu & mark_rows[r])
        map[r] <= map[r] | mark_cols;
    end
  end

  wire [31:0] map_now = mark_ctu ? 32'd0 : (map[map_row] | ((mark_cu & mark_rows[map_row]) ? mark_cols : 32'd0));

  // source checks of copy beats
  // The map is read for the part of the source inside the current CTU, also
  // when the rest of the beat runs past its right edge.
  wire        past_right = ~sx_last[9] & (sx_last[8:0] >= CTUW);
  wire        range_error = src_bad | past_right;
  wire        check_map = ~in_cu & map_on & ~sx_last[9];
  wire [4:0]  block_last = past_right ? 5'd31 : sx_last[LOG2BLK+4:LOG2BLK];
  wire [31:0] from_first = 32'hffffffff << block_first;
  wire [31:0] to_last = 32'hffffffff >> (5'd31 - block_last);
  wire [31:0] span = from_first & to_last;

  wire unready = unready_cu | (check_map & (|(span & ~map_now)));
  wire copy = ~kind[1];

  // descriptor
  always @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_preread <= 1'b0;
      d_send <= 1'b0;
      d_wr <= {WPG{1'b0}};
      d_rd_en <= {NM{1'b0}};
    end else begin
      d_valid <= issue;
      d_preread <= preread_go;
      d_send <= beat_go & writes;
      d_wr <= word_wr & {WPG{beat_go}};
      d_rd_en <= read_en & {NM{issue}};
    end
  end

  always @(posedge clk) begin
    d_kind <= kind;
    d_slot <= slot;
    d_row <= {{(7-ROWB){1'b0}}, row};
    d_col <= {{(3-COLB){1'b0}}, col};
    d_first <= {{(5-LOG2G){1'b0}}, first};
    d_count <= {{(6-CB){1'b0}}, count};
    d_old_need <= conflict ? old_pre : old_need;
    d_old_age <= old_age;
    d_old_hold <= old_read & {WPG{hold}};
    d_rd_addr <= read_addr;
    d_src_off <= {{(4-LOG2E){1'b0}}, src_off};
    d_hist_d <= {{(7-HB){1'b0}}, distance};
    d_lit <= lit_elements;
  end

  generate
    for (u = 0; u < NSW; u = u + 1) begin : source_out
      always @(posedge clk) begin
        d_src_macro[3*u +: 3] <= {{(3-MB){1'b0}}, src_slot[u], src_bank[LOG2NB*u +: LOG2NB]};
        d_src_age[3*u +: 3] <= src_age[3*u +: 3];
        d_src_which[u] <= (WPG == 2) & src_w[3*u];
      end
    end
  endgenerate

  // slot record, words in flight and credits
  wire [1:0] words_leaving = {1'b0, rec_wr[DEPTH-1][0]} + ((WPG == 2) ? {1'b0, rec_wr[DEPTH-1][WPG-1]} : 2'd0);
  reg  [DEPTH-1:0] flight;

  integer k;
  always @(posedge clk) begin
    rec_slot[0] <= slot;
    rec_row[0] <= row;
    rec_col[0] <= col;
    for (k = 1; k < OLD_AGES; k = k + 1) begin
      rec_slot[k] <= rec_slot[k-1];
      rec_row[k] <= rec_row[k-1];
      rec_col[k] <= rec_col[k-1];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (k = 0; k < DEPTH; k = k + 1)
        rec_wr[k] <= {WPG{1'b0}};
      inflight <= 5'd0;
      credits <= OUTQ;
      flight <= {DEPTH{1'b0}};
      hold <= 1'b0;
    end else begin
      rec_wr[0] <= word_wr & {WPG{beat_go}};
      for (k = 1; k < DEPTH; k = k + 1)
        rec_wr[k] <= rec_wr[k-1];
      inflight <= inflight + (beat_go ? {3'd0, words} : 5'd0) - {3'd0, words_leaving};
      credits <= credits - {3'd0, beat_go & writes} + {3'd0, credit_return};
      flight <= {flight[DEPTH-2:0], issue};
      hold <= preread_go;
    end
  end

  // events
  always @(posedge clk) begin
    if (rst) begin
      ev_beat <= 1'b0;
      ev_stall <= 1'b0;
      ev_src_range <= 1'b0;
      ev_src_unready <= 1'b0;
      busy <= 1'b0;
    end else begin
      ev_beat <= beat_go & writes;
      ev_stall <= work & ~beat_go;
      ev_src_range <= beat_go & copy & range_error;
      ev_src_unready <= beat_go & copy & unready;
      busy <= walk_busy | beat_valid | (|flight) | (credits != OUTQ);
    end
  end

endmodule
