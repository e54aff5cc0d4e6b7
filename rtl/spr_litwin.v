// Literal window of one pipe.
// Six literal words sit in a ring that refills from the literal FIFO head
// whenever a word is free. The read position is a word and an element inside
// it, and the next G elements are rotated out of the ring for the beat in
// the issue register. A beat that ends its string's literals also drops the
// rest of its last word, since every string starts its literals on a new word.
module spr_litwin #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW = (PLANE == 0) ? 8 : 16,
  localparam G = (PLANE == 0) ? LANES : LANES / 4,
  localparam LPW = 64 / EW,
  localparam LOG2LPW = (PLANE == 0) ? 3 : 2,
  localparam COUNT_BITS = (PLANE == 0) ? 6 : 4
) (
  input  wire                  clk,
  input  wire                  rst,

  // literal FIFO head
  input  wire                  lit_head_valid,
  input  wire [63:0]           lit_head_data,
  output wire                  lit_pop,

  // beat at issue
  input  wire                  take,
  input  wire [COUNT_BITS-1:0] take_count,
  input  wire                  take_end,
  output reg  [6:0]            avail,
  output wire [G*EW-1:0]       elements
);

  localparam DEPTH = 6;
  localparam REACH = EW * (G + LPW - 1);
  localparam SPAN = (REACH + 63) / 64;
  localparam SUM_BITS = LOG2LPW + 3;
  localparam AVAIL_PAD = 7 - LOG2LPW - 3;

  reg [63:0]        ring [0:DEPTH-1];
  reg [2:0]         read_word;
  reg [LOG2LPW-1:0] read_element;
  reg [2:0]         write_word;
  reg [2:0]         words;

  // refill
  assign lit_pop = lit_head_valid & (words != DEPTH);

  always @(posedge clk) begin
    if (lit_pop)
      ring[write_word] <= lit_head_data;
  end

  // words from the read position
  wire [REACH-1:0] span;

  genvar p;
  generate
    for (p = 0; p < SPAN; p = p + 1) begin : span_word
      localparam [3:0] OFFSET = p;
      wire [3:0] sum = {1'b0, read_word} + OFFSET;
      wire [2:0] wrapped = sum[2:0] - 3'd6;
      wire [2:0] index = (sum >= DEPTH) ? wrapped : sum[2:0];
      if (64 * p + 64 <= REACH) begin : whole
        assign span[64*p +: 64] = ring[index];
      end else begin : part
        assign span[REACH-1:64*p] = ring[index][REACH-64*p-1:0];
      end
    end
  endgenerate

  // element alignment
  genvar i;
  generate
    for (i = 0; i < G; i = i + 1) begin : lane
      wire [EW*LPW-1:0] choices = span[EW*i +: EW*LPW];
      assign elements[EW*i +: EW] = choices[EW*read_element +: EW];
    end
  endgenerate

  // next state with and without a take, so that take only selects
  wire [SUM_BITS-1:0] element_sum = {{(SUM_BITS-COUNT_BITS){1'b0}}, take_count} + {3'd0, read_element};
  wire [2:0] consumed_whole = element_sum[SUM_BITS-1:LOG2LPW];
  wire       partial = element_sum[LOG2LPW-1:0] != 0;
  wire [2:0] consumed = consumed_whole + {2'd0, take_end & partial};
  wire [LOG2LPW-1:0] element_taken = take_end ? {LOG2LPW{1'b0}} : element_sum[LOG2LPW-1:0];

  wire [3:0] word_sum = {1'b0, read_word} + {1'b0, consumed};
  wire [2:0] word_wrapped = word_sum[2:0] - 3'd6;
  wire [2:0] word_taken = (word_sum >= DEPTH) ? word_wrapped : word_sum[2:0];

  wire [2:0] words_taken = words - consumed + {2'd0, lit_pop};
  wire [2:0] words_idle = words + {2'd0, lit_pop};

  wire [6:0] avail_taken = {{AVAIL_PAD{1'b0}}, words_taken, {LOG2LPW{1'b0}}} - {{(7-LOG2LPW){1'b0}}, element_taken};
  wire [6:0] avail_idle = {{AVAIL_PAD{1'b0}}, words_idle, {LOG2LPW{1'b0}}} - {{(7-LOG2LPW){1'b0}}, read_element};

  always @(posedge clk) begin
    if (rst) begin
      read_word <= 3'd0;
      read_element <= {LOG2LPW{1'b0}};
      write_word <= 3'd0;
      words <= 3'd0;
      avail <= 7'd0;
    end else begin
      if (take) begin
        read_word <= word_taken;
        read_element <= element_taken;
      end
      if (lit_pop)
        write_word <= (write_word == DEPTH - 1) ? 3'd0 : write_word + 3'd1;
      words <= take ? words_taken : words_idle;
      avail <= take ? avail_taken : avail_idle;
    end
  end

endmodule
