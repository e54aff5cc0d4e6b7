// Write-back buffer of one pipe
//
// Merged words wait here in order until their macro has a cycle without a
// read. Entries stay where they were written in a ring, and the two oldest are
// offered to the store, which may take either. When only the second leaves,
// the oldest moves into its place so that the live entries stay contiguous.
// Copies of the two oldest entries sit in registers of their own, so that the
// store picks its write data from flops rather than through the ring.
// Each word read is served by the youngest entry for the same word, found at
// the read edge and read out of its entry in the cycle after. A word that
// arrives for the same macro address as the youngest entry replaces that
// entry's data instead of taking an entry of its own.
module spr_wbb #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW    = PLANE ? 16 : 8,
  localparam G     = PLANE ? LANES / 4 : LANES,
  localparam WPG   = G * EW / 128,
  localparam MW    = PLANE ? 2 : 3,
  localparam NSW   = PLANE ? 2 : 3,
  localparam NP    = NSW + WPG,
  localparam NM    = 1 << MW,
  localparam N     = PLANE ? 12 : 24
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,

  // merged words, group word 0 first
  input  wire [WPG-1:0]     in_valid,
  input  wire [MW*WPG-1:0]  in_macro,
  input  wire [8*WPG-1:0]   in_addr,
  input  wire [128*WPG-1:0] in_data,

  // the two oldest entries, their macros one-hot, and which of them leave
  output reg  [NM-1:0]      oldest_at,
  output reg  [NM-1:0]      second_at,
  output wire [15:0]        head_addr,
  output wire [255:0]       head_data,
  input  wire [1:0]         leave,

  // forwarding to the words read, matched at the read edge
  input  wire [NP-1:0]      look_en,
  input  wire [MW*NP-1:0]   look_macro,
  input  wire [8*NP-1:0]    look_addr,
  output reg  [NP-1:0]      look_hit,
  output wire [128*NP-1:0]  look_data,

  output reg  [4:0]         wbb_count
);

  genvar p;
  genvar r;
  genvar c;

  // One-hot pointer moved on by 0 to 2 entries
  function [N-1:0] advance;
    input [N-1:0] pointer;
    input [1:0]   steps;
    begin
      case (steps)
        2'd1: advance = {pointer[N-2:0], pointer[N-1]};
        2'd2: advance = {pointer[N-3:0], pointer[N-1:N-2]};
        default: advance = pointer;
      endcase
    end
  endfunction

  // Ring pointers, one-hot
  reg  [N-1:0] head;
  reg  [N-1:0] tail;
  reg  [N-1:0] valid;

  wire [N-1:0] head_next = {head[N-2:0], head[N-1]};
  wire [N-1:0] tail_next = {tail[N-2:0], tail[N-1]};
  wire [N-1:0] tail_last = {tail[0], tail[N-1:1]};

  // Entries
  wire [MW*N-1:0]  entry_macro;
  wire [8*N-1:0]   entry_addr;
  wire [128*N-1:0] entry_data;

  // Incoming words, packed to the front
  wire [1:0]        arrive;
  wire [MW-1:0]     first_macro;
  wire [7:0]        first_addr;
  wire [127:0]      first_data;

  if (WPG == 2) begin : pair
    assign arrive = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
    assign first_macro = in_valid[0] ? in_macro[MW-1:0] : in_macro[2*MW-1:MW];
    assign first_addr = in_valid[0] ? in_addr[7:0] : in_addr[15:8];
    assign first_data = in_valid[0] ? in_data[127:0] : in_data[255:128];
  end else begin : single
    assign arrive = {1'b0, in_valid[0]};
    assign first_macro = in_macro;
    assign first_addr = in_addr;
    assign first_data = in_data;
  end

  // Departures
  wire [1:0] depart    = {1'b0, leave[0]} + {1'b0, leave[1]};
  wire       step_over = leave[1] & ~leave[0];

  // Rewrite of the youngest entry
  // A beat that writes part of a word is often followed by one that writes
  // the rest, and each word that it adds costs a drain slot. The youngest
  // entry is rewritten in place only while at least five are held, so that it
  // stays clear of the two oldest and of their copies at this edge whatever
  // leaves.
  reg  [MW-1:0] last_macro;
  reg  [7:0]    last_addr;

  wire          rewrite = arrive != 2'd0 && wbb_count > 5'd4 && first_macro == last_macro && first_addr == last_addr;
  wire [1:0]    added = arrive - {1'b0, rewrite};

  always @(posedge clk) begin
    if (arrive == 2'd2) begin
      last_macro <= in_macro[MW*WPG-1 -: MW];
      last_addr <= in_addr[8*WPG-1 -: 8];
    end else if (arrive == 2'd1) begin
      last_macro <= first_macro;
      last_addr <= first_addr;
    end
  end

  // Head copies
  localparam WW = MW + 8 + 128;

  reg  [MW-1:0] oldest_macro;
  reg  [7:0]    oldest_addr;
  reg  [127:0]  oldest_data;
  reg  [MW-1:0] second_macro;
  reg  [7:0]    second_addr;
  reg  [127:0]  second_data;

  // Third and fourth oldest, read from the ring
  // Their ring positions are kept in registers of their own, one copy per
  // slice of the word, rather than taken from the head pointer, so that no
  // pointer flop drives a whole wide read.
  localparam SLICES = 4;
  localparam WS     = (WW + SLICES - 1) / SLICES;

  wire [WW*N-1:0] entry_word;
  wire [WW-1:0]   third;
  wire [WW-1:0]   fourth;

  for (p = 0; p < N; p = p + 1) begin : word
    assign entry_word[WW*p +: WW] = {entry_macro[MW*p +: MW], entry_addr[8*p +: 8], entry_data[128*p +: 128]};
  end

  for (c = 0; c < SLICES; c = c + 1) begin : slice
    localparam LO = WS * c;
    localparam HI = WS * (c + 1) < WW ? WS * (c + 1) : WW;

    reg  [N-1:0]     third_at;
    reg  [N-1:0]     fourth_at;
    reg  [HI-LO-1:0] third_part;
    reg  [HI-LO-1:0] fourth_part;

    always @(posedge clk) begin
      if (rst) begin
        third_at <= {{(N-3){1'b0}}, 3'b100};
        fourth_at <= {{(N-4){1'b0}}, 4'b1000};
      end else begin
        third_at <= advance(third_at, depart);
        fourth_at <= advance(fourth_at, depart);
      end
    end

    always @* begin : ring_read
      integer q;

      third_part = {(HI-LO){1'b0}};
      fourth_part = {(HI-LO){1'b0}};
      for (q = 0; q < N; q = q + 1) begin
        third_part = third_part | {(HI-LO){third_at[q]}} & entry_word[WW*q+LO +: HI-LO];
        fourth_part = fourth_part | {(HI-LO){fourth_at[q]}} & entry_word[WW*q+LO +: HI-LO];
      end
    end

    assign third[HI-1:LO] = third_part;
    assign fourth[HI-1:LO] = fourth_part;
  end

  // Buffered words in order, then the words arriving
  wire [WW-1:0] oldest_word  = {oldest_macro, oldest_addr, oldest_data};
  wire [WW-1:0] second_word  = {second_macro, second_addr, second_data};
  wire [WW-1:0] arrive_first = {first_macro, first_addr, first_data};
  wire [WW-1:0] arrive_last  = {in_macro[MW*WPG-1 -: MW], in_addr[8*WPG-1 -: 8], in_data[128*WPG-1 -: 128]};

  wire [3:0] held;

  assign held[0] = wbb_count != 5'd0;
  assign held[1] = wbb_count > 5'd1;
  assign held[2] = wbb_count > 5'd2;
  assign held[3] = wbb_count > 5'd3;

  wire [WW-1:0] order0 = held[0] ? oldest_word : arrive_first;
  wire [WW-1:0] order1 = held[1] ? second_word : held[0] ? arrive_first : arrive_last;
  wire [WW-1:0] order2 = held[2] ? third : held[1] ? arrive_first : arrive_last;
  wire [WW-1:0] order3 = held[3] ? fourth : held[2] ? arrive_first : arrive_last;

  // The oldest stays when only the second leaves
  wire [WW-1:0] oldest_next = leave[0] ? (leave[1] ? order2 : order1) : order0;
  wire [WW-1:0] second_next = leave[0] & leave[1] ? order3 : (leave[0] | leave[1]) ? order2 : order1;

  // Entries after this edge, by departures
  wire [5:0] total = {1'b0, wbb_count} + {4'd0, added};
  wire [3:0] beyond;

  assign beyond[0] = total != 6'd0;
  assign beyond[1] = total > 6'd1;
  assign beyond[2] = total > 6'd2;
  assign beyond[3] = total > 6'd3;

  wire oldest_kept = beyond[depart];
  wire second_kept = beyond[depart + 2'd1];

  always @(posedge clk) begin
    {oldest_macro, oldest_addr, oldest_data} <= oldest_next;
    {second_macro, second_addr, second_data} <= second_next;
  end

  always @(posedge clk) begin
    if (rst) begin
      oldest_at <= {NM{1'b0}};
      second_at <= {NM{1'b0}};
    end else begin
      oldest_at <= {{(NM-1){1'b0}}, oldest_kept} << oldest_next[WW-1 -: MW];
      second_at <= {{(NM-1){1'b0}}, second_kept} << second_next[WW-1 -: MW];
    end
  end

  assign head_addr = {second_addr, oldest_addr};
  assign head_data = {second_data, oldest_data};

  // Entry loads
  for (p = 0; p < N; p = p + 1) begin : entry
    wire take_first  = arrive != 2'd0 && (rewrite ? tail_last[p] : tail[p]);
    wire take_second = arrive == 2'd2 && (rewrite ? tail[p] : tail_next[p]);
    wire move        = step_over && head_next[p];
    wire gclk;
    reg  [MW-1:0] macro;
    reg  [7:0]    addr;
    reg  [127:0]  data;

    spr_clock_gate u_gate (
      .clk     (clk),
      .en      (take_first | take_second | move),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always @(posedge gclk) begin
      if (move) begin
        macro <= oldest_macro;
        addr <= oldest_addr;
        data <= oldest_data;
      end else if (take_first) begin
        macro <= first_macro;
        addr <= first_addr;
        data <= first_data;
      end else begin
        macro <= in_macro[MW*WPG-1 -: MW];
        addr <= in_addr[8*WPG-1 -: 8];
        data <= in_data[128*WPG-1 -: 128];
      end
    end

    assign entry_macro[MW*p +: MW] = macro;
    assign entry_addr[8*p +: 8] = addr;
    assign entry_data[128*p +: 128] = data;

    always @(posedge clk) begin
      if (rst)
        valid[p] <= 1'b0;
      else if (take_first | take_second)
        valid[p] <= 1'b1;
      else if (depart != 2'd0 && head[p] || depart == 2'd2 && head_next[p])
        valid[p] <= 1'b0;
    end
  end

  // Pointers and count
  always @(posedge clk) begin
    if (rst) begin
      head <= {{(N-1){1'b0}}, 1'b1};
      tail <= {{(N-1){1'b0}}, 1'b1};
      wbb_count <= 5'd0;
    end else begin
      head <= advance(head, depart);
      tail <= advance(tail, added);
      wbb_count <= wbb_count + {3'd0, added} - {3'd0, depart};
    end
  end

  // Forwarding
  // Entries below the tail are younger than those at or above it, so the
  // youngest match is the highest one below the tail, else the highest above.
  wire [N-1:0] below_tail;

  for (p = 0; p < N; p = p + 1) begin : below
    if (p == N - 1) begin : top
      assign below_tail[p] = 1'b0;
    end else begin : rest
      assign below_tail[p] = |tail[N-1:p+1];
    end
  end

  // A picked entry keeps its data through the cycle after the read edge,
  // because a slot freed at an edge is written at the next edge at the
  // earliest. The move is the exception: it writes over the second entry as
  // that entry leaves, so the leaving word is kept aside for that cycle.
  reg          stepped;
  wire         gone_gclk;
  reg  [127:0] gone;

  always @(posedge clk) begin
    if (rst)
      stepped <= 1'b0;
    else
      stepped <= step_over;
  end

  spr_clock_gate u_gone_gate (
    .clk     (clk),
    .en      (step_over),
    .test_en (scan_en),
    .gclk    (gone_gclk)
  );

  always @(posedge gone_gclk) begin
    gone <= second_data;
  end

  for (r = 0; r < NP; r = r + 1) begin : look
    wire [N-1:0]   match;
    wire [2*N-1:0] ranked;
    wire [2*N-1:0] above;
    wire [2*N-1:0] chosen;
    reg  [N-1:0]   pick;
    reg  [127:0]   data;

    // RAM: youngest match
    for (p = 0; p < N; p = p + 1) begin : compare
      assign match[p] = valid[p] && entry_macro[MW*p +: MW] == look_macro[MW*r +: MW] &&
                        entry_addr[8*p +: 8] == look_addr[8*r +: 8];
    end

    assign ranked = {match & below_tail, match & ~below_tail};

    for (p = 0; p < 2 * N; p = p + 1) begin : youngest
      if (p == 2 * N - 1) begin : top
        assign above[p] = 1'b0;
      end else begin : rest
        assign above[p] = |ranked[2*N-1:p+1];
      end
      assign chosen[p] = ranked[p] & ~above[p];
    end

    always @(posedge clk) begin
      pick <= chosen[N-1:0] | chosen[2*N-1:N];
    end

    always @(posedge clk) begin
      if (rst)
        look_hit[r] <= 1'b0;
      else
        look_hit[r] <= look_en[r] & |match;
    end

    // RD: data of the picked entry
    wire moved = stepped & |(pick & head);

    always @* begin : read
      integer q;

      data = 128'd0;
      for (q = 0; q < N; q = q + 1)
        data = data | {128{pick[q]}} & entry_data[128*q +: 128];
      if (moved)
        data = gone;
    end

    assign look_data[128*r +: 128] = data;
  end

endmodule
