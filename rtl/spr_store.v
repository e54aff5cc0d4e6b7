// Sample store of one pipe
//
// Two slots of banks, each behind its input registers. A macro that the beat
// reads takes the read, and otherwise writes the oldest or second-oldest
// buffered word for it. Each word that the beat reads, source words first and
// then old words, is also looked up in the write-back buffer at the read edge,
// and the youngest match rides beside the macro data to AL1, where it wins.
module spr_store #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW    = PLANE ? 16 : 8,
  localparam G     = PLANE ? LANES / 4 : LANES,
  localparam WPG   = G * EW / 128,
  localparam NB    = PLANE ? 2 : 4,
  localparam MW    = PLANE ? 2 : 3,
  localparam NM    = 2 * NB,
  localparam NSW   = PLANE ? 2 : 3,
  localparam NP    = NSW + WPG
) (
  input  wire              clk,
  input  wire              rst,
  input  wire              scan_en,

  // macro reads of the issued beat
  input  wire [NM-1:0]     d_rd_en,
  input  wire [8*NM-1:0]   d_rd_addr,
  input  wire [3*NSW-1:0]  d_src_macro,
  input  wire              d_slot,
  input  wire [6:0]        d_row,
  input  wire [2:0]        d_col,

  // write-back buffer head, macros one-hot
  input  wire [NM-1:0]     wbb_oldest_at,
  input  wire [NM-1:0]     wbb_second_at,
  input  wire [15:0]       wbb_head_addr,
  input  wire [255:0]      wbb_head_data,
  output wire [1:0]        wbb_leave,

  // write-back buffer forwarding, one lookup per word read, data a cycle
  // after the read edge
  output reg  [NP-1:0]     look_en,
  output reg  [MW*NP-1:0]  look_macro,
  output reg  [8*NP-1:0]   look_addr,
  input  wire [NP-1:0]     look_hit,
  input  wire [128*NP-1:0] look_data,

  // read words, one per macro, and buffer matches, one per word read
  output wire [128*NM-1:0] rd_data,
  output reg  [NP-1:0]     fwd_hit,
  output reg  [128*NP-1:0] fwd_data
);

  genvar s;
  genvar b;
  genvar p;

  wire [NM-1:0] take_oldest;
  wire [NM-1:0] take_second;

  for (s = 0; s < 2; s = s + 1) begin : slot
    for (b = 0; b < NB; b = b + 1) begin : bank
      localparam M = s * NB + b;

      // ADR: read first, else a buffered write for this macro
      wire oldest_here = wbb_oldest_at[M];
      wire second_here = wbb_second_at[M];

      assign take_oldest[M] = !d_rd_en[M] && oldest_here;
      assign take_second[M] = !d_rd_en[M] && second_here && !oldest_here;

      reg          ce;
      reg          we;
      reg  [7:0]   addr;
      reg  [127:0] wdata;

      always @(posedge clk) begin
        if (rst) begin
          ce <= 1'b0;
          we <= 1'b0;
        end else begin
          ce <= d_rd_en[M] | oldest_here | second_here;
          we <= !d_rd_en[M];
        end
      end

      always @(posedge clk) begin
        if (d_rd_en[M])
          addr <= d_rd_addr[8*M +: 8];
        else if (oldest_here)
          addr <= wbb_head_addr[7:0];
        else
          addr <= wbb_head_addr[15:8];
        wdata <= oldest_here ? wbb_head_data[127:0] : wbb_head_data[255:128];
      end

      // RAM
      wire [127:0] ram_data;

      spr_sram_sp u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (ram_data)
      );

      // RD
      reg  [127:0] read;

`ifdef SPR_LOW_POWER
      // Low-power RTL: the read word loads only after an edge at which the
      // macro read. The macro holds its data until its next read, so in any
      // other cycle the word would load the value that it already holds.
      reg  read_done;
      wire read_clk;

      always @(posedge clk) begin
        if (rst)
          read_done <= 1'b0;
        else
          read_done <= ce & ~we;
      end

      spr_clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_done),
        .test_en (scan_en),
        .gclk    (read_clk)
      );

      always @(posedge read_clk) begin
        read <= ram_data;
      end
`else
      always @(posedge clk) begin
        read <= ram_data;
      end
`endif

      assign rd_data[128*M +: 128] = read;
    end
  end

  assign wbb_leave = {|take_second, |take_oldest};

  // ADR: macro and address of each word read
  wire [MW*NP-1:0] word_macro;

  for (p = 0; p < NSW; p = p + 1) begin : source_word
    assign word_macro[MW*p +: MW] = d_src_macro[3*p +: MW];
  end

  for (p = 0; p < WPG; p = p + 1) begin : old_word
    wire [MW-2:0] bank;

    if (WPG == 2) begin : pair
      assign bank = {d_col[0], p == 1} + d_row[MW-2:0];
    end else begin : single
      assign bank = d_col[MW-2:0] + d_row[MW-2:0];
    end

    assign word_macro[MW*(NSW+p) +: MW] = {d_slot, bank};
  end

  for (p = 0; p < NP; p = p + 1) begin : lookup
    wire [MW-1:0] macro = word_macro[MW*p +: MW];

    always @(posedge clk) begin
      if (rst)
        look_en[p] <= 1'b0;
      else
        look_en[p] <= d_rd_en[macro];
    end

    always @(posedge clk) begin
      look_macro[MW*p +: MW] <= macro;
      look_addr[8*p +: 8] <= d_rd_addr[8*macro +: 8];
    end
  end

  // RD: buffer matches beside the read words
`ifdef SPR_LOW_POWER
  // Low-power RTL: a word's match data loads only when its lookup hit, since
  // align and merge take it only beside a hit
  always @(posedge clk) begin
    fwd_hit <= look_hit;
  end

  for (p = 0; p < NP; p = p + 1) begin : forward
    wire fwd_clk;

    spr_clock_gate u_gate (
      .clk     (clk),
      .en      (look_hit[p]),
      .test_en (scan_en),
      .gclk    (fwd_clk)
    );

    always @(posedge fwd_clk) begin
      fwd_data[128*p +: 128] <= look_data[128*p +: 128];
    end
  end
`else
  always @(posedge clk) begin
    fwd_hit <= look_hit;
    fwd_data <= look_data;
  end
`endif

endmodule
