// Merge stage of one pipe
//
// The lanes of a beat take the aligned copy or literal data, or on a history
// beat the element produced d - (i mod d) elements back, and the other lanes of
// every written word take the word's old elements. We close the history loop
// over the merge register alone: a lane reads either the lagged history, which
// holds the element stream up to two slots back, or a lane of the previous slot
// still sitting in the merge register, with every select index worked out in
// the stages before. The last six merged groups stay in a short line that
// serves recent words to the old-word merge here and to the align stage.
module spr_merge #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW    = PLANE ? 16 : 8,
  localparam G     = PLANE ? LANES / 4 : LANES,
  localparam WPG   = G * EW / 128,
  localparam NB    = PLANE ? 2 : 4,
  localparam MW    = PLANE ? 2 : 3,
  localparam NM    = 2 * NB,
  localparam HIST  = 2 * G,
  localparam LW    = (G > 16) ? 5 : (G > 8) ? 4 : (G > 4) ? 3 : 2,
  localparam AW    = LW + 2
) (
  input  wire                clk,
  input  wire                rst,

  // issue descriptor
  input  wire                d_valid,
  input  wire                d_preread,
  input  wire [1:0]          d_kind,
  input  wire                d_send,
  input  wire                d_slot,
  input  wire [6:0]          d_row,
  input  wire [2:0]          d_col,
  input  wire [4:0]          d_first,
  input  wire [5:0]          d_count,
  input  wire [WPG-1:0]      d_wr,
  input  wire [3*WPG-1:0]    d_old_age,
  input  wire [WPG-1:0]      d_old_hold,
  input  wire [6:0]          d_hist_d,

  // read words, buffer matches of the old words, and the aligned beat
  input  wire [128*NM-1:0]   rd_data,
  input  wire [WPG-1:0]      fwd_hit,
  input  wire [128*WPG-1:0]  fwd_data,
  input  wire [EW*G-1:0]     aligned,

  // merged groups of the last three slots, newest first
  output wire [3*EW*G-1:0]   line_data,

  // east push
  output wire                out_push,
  output wire [EW*G-1:0]     out_data,
  output wire [G-1:0]        out_mask,
  output wire [6:0]          out_row,
  output wire [2:0]          out_col,

  // write-back push
  output wire [WPG-1:0]      wb_valid,
  output wire [MW*WPG-1:0]   wb_macro,
  output wire [8*WPG-1:0]    wb_addr,
  output wire [128*WPG-1:0]  wb_data
);

  localparam           KIND_HIST = 2'd1;
  localparam           FW        = 16 + 2 * LW + 5 * WPG;
  localparam [AW-1:0]  HIST_BASE = HIST[AW-1:0];

  genvar j;
  genvar i;
  genvar k;

  // Descriptor delay to RD
  wire [FW-1:0] iss_fields = {d_first[LW-1:0], d_preread, d_kind, d_send, d_slot, d_row, d_col,
                              d_count[LW:0], d_wr, d_old_age, d_old_hold};

  reg  [2:0]    valid_q;
  reg  [FW-1:0] adr_fields;
  reg  [FW-1:0] ram_fields;
  reg  [FW-1:0] rd_fields;
  reg  [6:0]    adr_hist_d;

  always @(posedge clk) begin
    if (rst)
      valid_q <= 3'b000;
    else
      valid_q <= {valid_q[1:0], d_valid};
  end

  always @(posedge clk) begin
    adr_fields <= iss_fields;
    ram_fields <= adr_fields;
    rd_fields <= ram_fields;
    adr_hist_d <= d_hist_d;
  end

  wire             rd_valid = valid_q[2];
  wire             rd_preread;
  wire [1:0]       rd_kind;
  wire             rd_send;
  wire             rd_slot;
  wire [6:0]       rd_row;
  wire [2:0]       rd_col;
  wire [LW-1:0]    rd_first;
  wire [LW:0]      rd_count;
  wire [WPG-1:0]   rd_wr;
  wire [3*WPG-1:0] rd_old_age;
  wire [WPG-1:0]   rd_old_hold;

  assign {rd_first, rd_preread, rd_kind, rd_send, rd_slot, rd_row, rd_col,
          rd_count, rd_wr, rd_old_age, rd_old_hold} = rd_fields;

  // Trailing age of element x of a history beat, d - (x mod d)
  function [AW-1:0] trail_age;
    input [6:0] distance;
    input [LW-1:0] x;
    integer dv;
    begin
      trail_age = {AW{1'b0}};
      for (dv = 1; dv <= HIST; dv = dv + 1)
        if (distance == dv[6:0])
          trail_age = dv[AW-1:0] - {{(AW-LW){1'b0}}, x} % dv[AW-1:0];
    end
  endfunction

  // ADR: trailing ages, RAM: placed at the first lane
  // The table and its turn take a cycle each ahead of RD, and the result
  // waits a cycle in rd_age, since the merge lanes that use it spread wide.
  wire [AW*G-1:0] age_table;
  reg  [AW*G-1:0] ram_age_table;

  for (j = 0; j < G; j = j + 1) begin : age_lane
    assign age_table[AW*j +: AW] = trail_age(adr_hist_d, j[LW-1:0]);
  end

  always @(posedge clk) begin
    ram_age_table <= age_table;
  end

  wire [LW-1:0] ram_first = ram_fields[FW-1 -: LW];

  for (k = 0; k <= LW; k = k + 1) begin : age_rotate
    wire [AW*G-1:0] level;

    if (k == 0) begin : first
      assign level = ram_age_table;
    end else begin : next
      localparam       S    = 1 << (k - 1);
      wire [AW*G-1:0]  last = age_rotate[k-1].level;

      assign level = ram_first[k-1] ? {last[AW*(G-S)-1:0], last[AW*G-1:AW*(G-S)]} : last;
    end
  end

  reg  [AW*G-1:0] rd_age;

  always @(posedge clk) begin
    rd_age <= age_rotate[LW].level;
  end

  // RD: old words from the read path, or kept from the pre-read slot
  reg [128*WPG-1:0] al1_old;

  for (i = 0; i < WPG; i = i + 1) begin : old_read
    wire [MW-2:0] bank;
    wire [MW-1:0] macro = {rd_slot, bank};

    if (WPG == 2) begin : pair
      assign bank = {rd_col[0], i == 1} + rd_row[MW-2:0];
    end else begin : single
      assign bank = rd_col[MW-2:0] + rd_row[MW-2:0];
    end

    always @(posedge clk) begin
      if (!rd_old_hold[i])
        al1_old[128*i +: 128] <= fwd_hit[i] ? fwd_data[128*i +: 128] : rd_data[128*macro +: 128];
    end
  end

  // AL1 registers
  reg              al1_valid;
  reg              al1_preread;
  reg  [1:0]       al1_kind;
  reg              al1_send;
  reg              al1_slot;
  reg  [6:0]       al1_row;
  reg  [2:0]       al1_col;
  reg  [LW-1:0]    al1_first;
  reg  [LW:0]      al1_count;
  reg  [WPG-1:0]   al1_wr;
  reg  [3*WPG-1:0] al1_old_age;
  reg  [AW*G-1:0]  al1_age;

  always @(posedge clk) begin
    if (rst)
      al1_valid <= 1'b0;
    else
      al1_valid <= rd_valid;
  end

  always @(posedge clk) begin
    al1_preread <= rd_preread;
    al1_kind <= rd_kind;
    al1_send <= rd_send;
    al1_slot <= rd_slot;
    al1_row <= rd_row;
    al1_col <= rd_col;
    al1_first <= rd_first;
    al1_count <= rd_count;
    al1_wr <= rd_wr;
    al1_old_age <= rd_old_age;
    al1_age <= rd_age;
  end

  // AL1: lane mask and lane controls
  wire            al1_active = al1_valid & ~al1_preread;
  wire            al1_hist   = al1_kind == KIND_HIST;
  wire [LW:0]     al1_end    = {1'b0, al1_first} + al1_count;
  wire [G-1:0]    al1_mask   = ({G{1'b1}} << al1_first) & ~({G{1'b1}} << al1_end);
  wire [LW:0]     al1_produced = al1_active ? al1_count : {(LW+1){1'b0}};
  wire [LW-1:0]   al1_last     = al1_first + al1_count[LW-1:0] - 1'b1;

  // AL2 registers of the previous slot, used for this slot's history selects
  reg  [LW:0]       al2_produced;
  reg  [LW-1:0]     al2_first;

  // AL1: history select per lane
  // Index below HIST reads the lagged history, which ends where the previous
  // slot's elements begin; the rest read the previous slot's lanes in the
  // merge register.
  wire [AW*G-1:0] al1_pick;

  for (j = 0; j < G; j = j + 1) begin : lane_pick
    wire [AW:0]   back = {1'b0, al1_age[AW*j +: AW]} - {{(AW-LW){1'b0}}, al2_produced} - 1'b1;
    wire [LW-1:0] lane = al2_first + ~back[LW-1:0];

    assign al1_pick[AW*j +: AW] = back[AW] ? HIST_BASE + {{(AW-LW){1'b0}}, lane} : back[AW-1:0];
  end

  // AL1: old word sources, one-hot over the AL2 word and line entries 0 to 5
  wire [7*WPG-1:0] al1_old_sel;

  for (i = 0; i < WPG; i = i + 1) begin : old_select
    wire [2:0] age = al1_old_age[3*i +: 3];

    for (k = 0; k < 7; k = k + 1) begin : source
      assign al1_old_sel[7*i+k] = age == k;
    end
  end

  // AL2 registers
  reg  [AW*G-1:0]    al2_pick;
  reg  [G-1:0]       al2_lane_hist;
  reg  [G-1:0]       al2_lane_data;
  reg  [7*WPG-1:0]   al2_old_sel;
  reg  [128*WPG-1:0] al2_old;
  reg  [LW-1:0]      al2_turn;
  reg                al2_push;
  reg  [WPG-1:0]     al2_wr;
  reg  [G-1:0]       al2_mask;
  reg                al2_slot;
  reg  [6:0]         al2_row;
  reg  [2:0]         al2_col;

  always @(posedge clk) begin
    if (rst) begin
      al2_produced <= {(LW+1){1'b0}};
      al2_lane_hist <= {G{1'b0}};
      al2_lane_data <= {G{1'b0}};
      al2_push <= 1'b0;
      al2_wr <= {WPG{1'b0}};
    end else begin
      al2_produced <= al1_produced;
      al2_lane_hist <= al1_active & al1_hist ? al1_mask : {G{1'b0}};
      al2_lane_data <= al1_active & ~al1_hist ? al1_mask : {G{1'b0}};
      al2_push <= al1_active & al1_send;
      al2_wr <= al1_active ? al1_wr : {WPG{1'b0}};
    end
  end

  always @(posedge clk) begin
    al2_first <= al1_first;
    al2_pick <= al1_pick;
    al2_old_sel <= al1_old_sel;
    al2_old <= al1_old;
    al2_turn <= ~al1_last;
    al2_mask <= al1_mask;
    al2_slot <= al1_slot;
    al2_row <= al1_row;
    al2_col <= al1_col;
  end

  // Merge register, line entries and lagged history
  // A second copy of the merge register feeds the east queue and the
  // write-back buffer, which lie far off, so that the history loop does not
  // carry their load.
  reg  [EW*G-1:0]    merged;
  reg  [EW*G-1:0]    merged_out;
  reg  [EW*G-1:0]    line [1:5];
  reg  [EW*HIST-1:0] history;

  // MRG: old words
  wire [EW*G-1:0] old_lanes;

  for (i = 0; i < WPG; i = i + 1) begin : old_merge
    wire [127:0] source [0:6];
    wire [127:0] chosen [0:6];

    assign source[0] = al2_old[128*i +: 128];
    assign source[1] = merged[128*i +: 128];
    for (k = 2; k < 7; k = k + 1) begin : entry
      assign source[k] = line[k-1][128*i +: 128];
    end

    assign chosen[0] = al2_old_sel[7*i] ? source[0] : 128'd0;
    for (k = 1; k < 7; k = k + 1) begin : fold
      assign chosen[k] = chosen[k-1] | (al2_old_sel[7*i+k] ? source[k] : 128'd0);
    end

    assign old_lanes[128*i +: 128] = chosen[6];
  end

  // MRG: history loop
  wire [EW*(HIST+G)-1:0] recent = {merged, history};
  wire [EW*G-1:0]        lanes_next;

  for (j = 0; j < G; j = j + 1) begin : lane_merge
    wire [EW-1:0] from_history = recent[EW*al2_pick[AW*j +: AW] +: EW];
    wire [EW-1:0] from_data    = al2_lane_data[j] ? aligned[EW*j +: EW] : old_lanes[EW*j +: EW];

    assign lanes_next[EW*j +: EW] = al2_lane_hist[j] ? from_history : from_data;
  end

  always @(posedge clk) begin
    merged <= lanes_next;
    merged_out <= lanes_next;
    line[1] <= merged;
    line[2] <= line[1];
    line[3] <= line[2];
    line[4] <= line[3];
    line[5] <= line[4];
  end

  // MRG registers of the slot in the merge register
  reg  [LW:0]   mrg_produced;
  reg  [LW-1:0] mrg_turn;
  reg           mrg_push;
  reg  [WPG-1:0] mrg_wr;
  reg  [G-1:0]  mrg_mask;
  reg           mrg_slot;
  reg  [6:0]    mrg_row;
  reg  [2:0]    mrg_col;

  always @(posedge clk) begin
    if (rst) begin
      mrg_produced <= {(LW+1){1'b0}};
      mrg_push <= 1'b0;
      mrg_wr <= {WPG{1'b0}};
    end else begin
      mrg_produced <= al2_produced;
      mrg_push <= al2_push;
      mrg_wr <= al2_wr;
    end
  end

  always @(posedge clk) begin
    mrg_turn <= al2_turn;
    mrg_mask <= al2_mask;
    mrg_slot <= al2_slot;
    mrg_row <= al2_row;
    mrg_col <= al2_col;
  end

  // History update, off the loop
  // The slot in the merge register joins the history one cycle late: its
  // lanes are reversed and turned so that its last element lands at 0, and
  // the older history moves up by its element count.
  wire [EW*G-1:0] reversed;

  for (j = 0; j < G; j = j + 1) begin : reverse
    assign reversed[EW*j +: EW] = merged[EW*(G-1-j) +: EW];
  end

  for (k = 0; k <= LW; k = k + 1) begin : turn
    wire [EW*G-1:0] level;

    if (k == 0) begin : first
      assign level = reversed;
    end else begin : next
      localparam      S    = 1 << (k - 1);
      wire [EW*G-1:0] last = turn[k-1].level;

      assign level = mrg_turn[k-1] ? {last[EW*S-1:0], last[EW*G-1:EW*S]} : last;
    end
  end

  for (k = 0; k <= LW + 1; k = k + 1) begin : shift
    wire [EW*HIST-1:0] level;

    if (k == 0) begin : first
      assign level = history;
    end else begin : next
      localparam         S    = 1 << (k - 1);
      wire [EW*HIST-1:0] last = shift[k-1].level;

      assign level = mrg_produced[k-1] ? {last[EW*(HIST-S)-1:0], {(EW*S){1'b0}}} : last;
    end
  end

  wire [G-1:0]    fresh = ~({G{1'b1}} << mrg_produced);
  wire [EW*G-1:0] fresh_lanes;

  for (j = 0; j < G; j = j + 1) begin : fresh_lane
    assign fresh_lanes[EW*j +: EW] = turn[LW].level[EW*j +: EW] & {EW{fresh[j]}};
  end

  always @(posedge clk) begin
    history <= shift[LW+1].level | {{(EW*(HIST-G)){1'b0}}, fresh_lanes};
  end

  // Outputs
  assign line_data = {line[2], line[1], merged};

  assign out_push = mrg_push;
  assign out_data = merged_out;
  assign out_mask = mrg_mask;
  assign out_row = mrg_row;
  assign out_col = mrg_col;

  for (i = 0; i < WPG; i = i + 1) begin : write_back
    wire [2:0]    column;
    wire [MW-2:0] next_bank;
    reg  [MW-2:0] bank;

    if (WPG == 2) begin : pair
      assign column = {mrg_col[1:0], i == 1};
      assign next_bank = {al2_col[0], i == 1} + al2_row[MW-2:0];
    end else begin : single
      assign column = mrg_col;
      assign next_bank = al2_col[MW-2:0] + al2_row[MW-2:0];
    end

    // The bank is formed from the AL2 fields and registered beside mrg_row,
    // which keeps the row adder off the buffer's ordering path.
    always @(posedge clk) begin
      bank <= next_bank;
    end

    assign wb_valid[i] = mrg_wr[i];
    assign wb_macro[MW*i +: MW] = {mrg_slot, bank};
    assign wb_addr[8*i +: 8] = {mrg_row[MW+3:0], column[2:MW-1]};
    assign wb_data[128*i +: 128] = merged_out[128*i +: 128];
  end

endmodule
