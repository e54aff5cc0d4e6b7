// Write-back buffer of one pipe
//
// Merged words wait here in order until their macro has a cycle without a
// read. Entries stay where they were written in a ring, and the two oldest are
// offered to the store, which may take either. When only the second leaves,
// the oldest moves into its place so that the live entries stay contiguous.
// Each word read is served by the youngest entry for the same word, found at
// the read edge and read out of its entry in the cycle after.
module spr_wbb #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW    = PLANE ? 16 : 8,
  localparam G     = PLANE ? LANES / 4 : LANES,
  localparam WPG   = G * EW / 128,
  localparam MW    = PLANE ? 2 : 3,
  localparam NSW   = PLANE ? 2 : 3,
  localparam NP    = NSW + WPG,
  localparam N     = PLANE ? 12 : 20
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,

  // merged words, group word 0 first
  input  wire [WPG-1:0]     in_valid,
  input  wire [MW*WPG-1:0]  in_macro,
  input  wire [8*WPG-1:0]   in_addr,
  input  wire [128*WPG-1:0] in_data,

  // the two oldest entries, and which of them leave
  output wire [1:0]         head_valid,
  output wire [2*MW-1:0]    head_macro,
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

  // Ring pointers, one-hot
  reg  [N-1:0] head;
  reg  [N-1:0] tail;
  reg  [N-1:0] valid;

  wire [N-1:0] head_next = {head[N-2:0], head[N-1]};
  wire [N-1:0] tail_next = {tail[N-2:0], tail[N-1]};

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

  // Head outputs
  reg  [MW-1:0] oldest_macro;
  reg  [7:0]    oldest_addr;
  reg  [127:0]  oldest_data;
  reg  [MW-1:0] second_macro;
  reg  [7:0]    second_addr;
  reg  [127:0]  second_data;

  always @* begin : head_read
    integer q;

    oldest_macro = {MW{1'b0}};
    oldest_addr = 8'd0;
    oldest_data = 128'd0;
    second_macro = {MW{1'b0}};
    second_addr = 8'd0;
    second_data = 128'd0;
    for (q = 0; q < N; q = q + 1) begin
      oldest_macro = oldest_macro | {MW{head[q]}} & entry_macro[MW*q +: MW];
      oldest_addr = oldest_addr | {8{head[q]}} & entry_addr[8*q +: 8];
      oldest_data = oldest_data | {128{head[q]}} & entry_data[128*q +: 128];
      second_macro = second_macro | {MW{head_next[q]}} & entry_macro[MW*q +: MW];
      second_addr = second_addr | {8{head_next[q]}} & entry_addr[8*q +: 8];
      second_data = second_data | {128{head_next[q]}} & entry_data[128*q +: 128];
    end
  end

  assign head_valid = {wbb_count > 5'd1, wbb_count != 5'd0};
  assign head_macro = {second_macro, oldest_macro};
  assign head_addr = {second_addr, oldest_addr};
  assign head_data = {second_data, oldest_data};

  // Entry loads
  for (p = 0; p < N; p = p + 1) begin : entry
    wire take_first  = arrive != 2'd0 && tail[p];
    wire take_second = arrive == 2'd2 && tail_next[p];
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
      case (depart)
        2'd1: head <= head_next;
        2'd2: head <= {head_next[N-2:0], head_next[N-1]};
        default: head <= head;
      endcase
      case (arrive)
        2'd1: tail <= tail_next;
        2'd2: tail <= {tail_next[N-2:0], tail_next[N-1]};
        default: tail <= tail;
      endcase
      wbb_count <= wbb_count + {3'd0, arrive} - {3'd0, depart};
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
