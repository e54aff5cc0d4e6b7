// Fetch and align of one pipe
//
// At AL1 the source words are put in order, each from its macro's read data,
// a write-back buffer match or a recent merged group, and the run is shifted
// down by the source offset so that the first source element sits in lane 0.
// Literal beats replace the shifted run there. AL2 turns the run up to the
// beat's first lane.
module spr_align #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW    = PLANE ? 16 : 8,
  localparam G     = PLANE ? LANES / 4 : LANES,
  localparam WPG   = G * EW / 128,
  localparam NB    = PLANE ? 2 : 4,
  localparam MW    = PLANE ? 2 : 3,
  localparam NM    = 2 * NB,
  localparam NSW   = PLANE ? 2 : 3,
  localparam OW    = PLANE ? 3 : 4,
  localparam LW    = (G > 16) ? 5 : (G > 8) ? 4 : (G > 4) ? 3 : 2
) (
  input  wire               clk,

  // issue descriptor
  input  wire [1:0]         d_kind,
  input  wire [4:0]         d_first,
  input  wire [3*NSW-1:0]   d_src_macro,
  input  wire [3*NSW-1:0]   d_src_age,
  input  wire [NSW-1:0]     d_src_which,
  input  wire [3:0]         d_src_off,
  input  wire [EW*G-1:0]    d_lit,

  // read words, buffer matches and merged groups of the last three slots
  input  wire [128*NM-1:0]  rd_data,
  input  wire [NSW-1:0]     fwd_hit,
  input  wire [128*NSW-1:0] fwd_data,
  input  wire [3*EW*G-1:0]  line_data,

  // beat placed at its lanes
  output reg  [EW*G-1:0]    aligned
);

  localparam KIND_LIT = 2'd2;
  localparam FW       = 1 + LW + NSW * (MW + 4) + OW;
  localparam RW       = 1 + LW + OW;
  localparam PICK     = 1 + NM + 3 * WPG;
  localparam SLICES   = 4;
  localparam SW       = 128 / SLICES;

  genvar u;
  genvar k;
  genvar c;

  // Descriptor delay to RD
  wire [MW*NSW-1:0] iss_macro;

  for (u = 0; u < NSW; u = u + 1) begin : pack
    assign iss_macro[MW*u +: MW] = d_src_macro[3*u +: MW];
  end

  wire [FW-1:0] iss_fields = {d_kind == KIND_LIT, d_first[LW-1:0], iss_macro, d_src_age, d_src_which,
                              d_src_off[OW-1:0]};

  reg  [FW-1:0]   adr_fields;
  reg  [FW-1:0]   ram_fields;
  reg  [EW*G-1:0] adr_lit;
  reg  [EW*G-1:0] ram_lit;
  reg  [EW*G-1:0] rd_lit;

  always @(posedge clk) begin
    adr_fields <= iss_fields;
    ram_fields <= adr_fields;
    adr_lit <= d_lit;
    ram_lit <= adr_lit;
    rd_lit <= ram_lit;
  end

  wire              ram_literal;
  wire [LW-1:0]     ram_first;
  wire [MW*NSW-1:0] ram_macro;
  wire [3*NSW-1:0]  ram_age;
  wire [NSW-1:0]    ram_which;
  wire [OW-1:0]     ram_off;

  assign {ram_literal, ram_first, ram_macro, ram_age, ram_which, ram_off} = ram_fields;

  // RAM: source of each word, one-hot
  // Decoded a cycle ahead so that the read data only meets flat selects.
  // Age 3 to 5 takes the word from the merge line, whose entry 0 then holds
  // the slot issued three cycles before this one.
  wire [PICK*NSW-1:0] ram_pick;

  for (u = 0; u < NSW; u = u + 1) begin : decode
    wire [2:0]    age   = ram_age[3*u +: 3];
    wire [1:0]    entry = age[1:0] + 2'd1;
    wire [MW-1:0] macro = ram_macro[MW*u +: MW];
    wire          which = WPG == 2 ? ram_which[u] : 1'b0;

    assign ram_pick[PICK*u] = age == 3'd0;

    for (k = 0; k < NM; k = k + 1) begin : from_macro
      assign ram_pick[PICK*u+1+k] = age == 3'd0 && macro == k;
    end

    for (k = 0; k < 3 * WPG; k = k + 1) begin : from_line
      assign ram_pick[PICK*u+1+NM+k] = age != 3'd0 && entry == k / WPG && which == k % WPG;
    end
  end

  reg  [RW-1:0] rd_fields;

  always @(posedge clk) begin
    rd_fields <= {ram_literal, ram_first, ram_off};
  end

  // One copy of the selects per slice of a word, since each would otherwise
  // fan out to the whole width of its word
  for (c = 0; c < SLICES; c = c + 1) begin : slice
    reg  [PICK*NSW-1:0] rd_pick;

    always @(posedge clk) begin
      rd_pick <= ram_pick;
    end
  end

  wire              rd_literal;
  wire [LW-1:0]     rd_first;
  wire [OW-1:0]     rd_off;

  assign {rd_literal, rd_first, rd_off} = rd_fields;

  // RD: word order
  wire [128*NSW-1:0] words;

  for (u = 0; u < NSW; u = u + 1) begin : order
    for (c = 0; c < SLICES; c = c + 1) begin : part
      wire [PICK-1:0] pick = slice[c].rd_pick[PICK*u +: PICK];
      reg  [SW-1:0]   word;

      always @* begin : gather
        integer q;

        word = {SW{1'b0}};
        for (q = 0; q < NM; q = q + 1)
          word = word | {SW{pick[1+q]}} & rd_data[128*q + SW*c +: SW];
        for (q = 0; q < 3 * WPG; q = q + 1)
          word = word | {SW{pick[1+NM+q]}} & line_data[128*q + SW*c +: SW];
      end

      assign words[128*u + SW*c +: SW] = pick[0] & fwd_hit[u] ? fwd_data[128*u + SW*c +: SW] : word;
    end
  end

  // RD: shift down by the source offset
  for (k = 0; k <= OW; k = k + 1) begin : shift
    wire [128*NSW-1:0] level;

    if (k == 0) begin : first
      assign level = words;
    end else begin : next
      localparam         S    = EW << (k - 1);
      wire [128*NSW-1:0] last = shift[k-1].level;

      assign level = rd_off[k-1] ? {{S{1'b0}}, last[128*NSW-1:S]} : last;
    end
  end

  // AL1 registers
  reg  [EW*G-1:0] al1_run;
  reg  [LW-1:0]   al1_first;

  always @(posedge clk) begin
    al1_run <= rd_literal ? rd_lit : shift[OW].level[EW*G-1:0];
    al1_first <= rd_first;
  end

  // AL1: turn up to the first lane
  for (k = 0; k <= LW; k = k + 1) begin : turn
    wire [EW*G-1:0] level;

    if (k == 0) begin : first
      assign level = al1_run;
    end else begin : next
      localparam      S    = EW << (k - 1);
      wire [EW*G-1:0] last = turn[k-1].level;

      assign level = al1_first[k-1] ? {last[EW*G-S-1:0], last[EW*G-1:EW*G-S]} : last;
    end
  end

  always @(posedge clk) begin
    aligned <= turn[LW].level;
  end

endmodule
