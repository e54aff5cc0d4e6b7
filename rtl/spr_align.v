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

  genvar u;
  genvar k;

  // Descriptor delay to RD
  wire [MW*NSW-1:0] iss_macro;

  for (u = 0; u < NSW; u = u + 1) begin : pack
    assign iss_macro[MW*u +: MW] = d_src_macro[3*u +: MW];
  end

  wire [FW-1:0] iss_fields = {d_kind == KIND_LIT, d_first[LW-1:0], iss_macro, d_src_age, d_src_which,
                              d_src_off[OW-1:0]};

  reg  [FW-1:0]   adr_fields;
  reg  [FW-1:0]   ram_fields;
  reg  [FW-1:0]   rd_fields;
  reg  [EW*G-1:0] adr_lit;
  reg  [EW*G-1:0] ram_lit;
  reg  [EW*G-1:0] rd_lit;

  always @(posedge clk) begin
    adr_fields <= iss_fields;
    ram_fields <= adr_fields;
    rd_fields <= ram_fields;
    adr_lit <= d_lit;
    ram_lit <= adr_lit;
    rd_lit <= ram_lit;
  end

  wire              rd_literal;
  wire [LW-1:0]     rd_first;
  wire [MW*NSW-1:0] rd_macro;
  wire [3*NSW-1:0]  rd_age;
  wire [NSW-1:0]    rd_which;
  wire [OW-1:0]     rd_off;

  assign {rd_literal, rd_first, rd_macro, rd_age, rd_which, rd_off} = rd_fields;

  // RD: word order
  // Age 3 to 5 takes the word from the merge line, whose entry 0 then holds
  // the slot issued three cycles before this one.
  wire [128*NSW-1:0] words;

  for (u = 0; u < NSW; u = u + 1) begin : order
    wire [2:0]    age   = rd_age[3*u +: 3];
    wire [1:0]    entry = age[1:0] + 2'd1;
    wire [127:0]  read  = fwd_hit[u] ? fwd_data[128*u +: 128] : rd_data[128*rd_macro[MW*u +: MW] +: 128];
    wire [127:0]  line;

    if (G * EW > 128) begin : pair
      assign line = line_data[EW*G*entry + 128*rd_which[u] +: 128];
    end else begin : single
      assign line = line_data[EW*G*entry +: 128];
    end

    assign words[128*u +: 128] = age == 3'd0 ? read : line;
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
