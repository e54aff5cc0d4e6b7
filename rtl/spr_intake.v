// West intake: the command and literal port registers and their FIFOs.
// A word taken at the port waits one cycle in an input register and is then
// pushed into its FIFO, commands into the 128-deep one and literals by
// lit_chroma into the luma or chroma one. The readies are registers that rise
// only when the FIFO has room for the word in the input register, the word
// that may be taken at this edge and one more.
module spr_intake (
  input  wire        clk,
  input  wire        rst_port,
  input  wire        rst_core,
  input  wire        scan_en,
  input  wire        ctrl_halt,

  // west ports
  input  wire        cmd_valid,
  output reg         cmd_ready,
  input  wire [63:0] cmd_data,
  input  wire        lit_valid,
  output reg         lit_ready,
  input  wire [63:0] lit_data,
  input  wire        lit_chroma,

  // command queue head
  output wire        cq_valid,
  output wire [63:0] cq_data,
  input  wire        cq_pop,

  // literal heads
  output wire        luma_lit_valid,
  output wire [63:0] luma_lit_data,
  input  wire        luma_lit_pop,
  output wire        chroma_lit_valid,
  output wire [63:0] chroma_lit_data,
  input  wire        chroma_lit_pop,

  // status
  output wire [7:0]  cmd_level,
  output wire [7:0]  luma_lit_level,
  output wire [7:0]  chroma_lit_level,
  output wire        busy
);

  localparam CMD_DEPTH = 128;
  localparam LIT_DEPTH = 64;

  // input registers
  reg        command_valid;
  reg [63:0] command_data;
  reg        literal_luma_valid;
  reg        literal_chroma_valid;
  reg [63:0] literal_data;

  always @(posedge clk) begin
    command_data <= cmd_data;
    literal_data <= lit_data;
  end

  always @(posedge clk) begin
    if (rst_core) begin
      command_valid <= 1'b0;
      literal_luma_valid <= 1'b0;
      literal_chroma_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid & cmd_ready;
      literal_luma_valid <= lit_valid & lit_ready & ~lit_chroma;
      literal_chroma_valid <= lit_valid & lit_ready & lit_chroma;
    end
  end

  // FIFOs
  spr_rf_fifo #(.DEPTH(CMD_DEPTH)) u_cmd_fifo (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .push       (command_valid),
    .push_data  (command_data),
    .head_valid (cq_valid),
    .head_data  (cq_data),
    .pop        (cq_pop),
    .level      (cmd_level)
  );

  spr_rf_fifo #(.DEPTH(LIT_DEPTH)) u_lit_luma_fifo (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .push       (literal_luma_valid),
    .push_data  (literal_data),
    .head_valid (luma_lit_valid),
    .head_data  (luma_lit_data),
    .pop        (luma_lit_pop),
    .level      (luma_lit_level)
  );

  spr_rf_fifo #(.DEPTH(LIT_DEPTH)) u_lit_chroma_fifo (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .push       (literal_chroma_valid),
    .push_data  (literal_data),
    .head_valid (chroma_lit_valid),
    .head_data  (chroma_lit_data),
    .pop        (chroma_lit_pop),
    .level      (chroma_lit_level)
  );

  // room, counting the words not yet in the FIFO
  // The pops of this cycle are left out so that the readies do not wait on
  // the consumers' logic. A literal word may still go to either FIFO, so both
  // must have room.
  wire [8:0] command_words = {1'b0, cmd_level} + {8'd0, command_valid} + {8'd0, cmd_ready};
  wire [8:0] luma_words = {1'b0, luma_lit_level} + {8'd0, literal_luma_valid} + {8'd0, lit_ready};
  wire [8:0] chroma_words = {1'b0, chroma_lit_level} + {8'd0, literal_chroma_valid} + {8'd0, lit_ready};
  wire command_room = command_words < CMD_DEPTH;
  wire literal_room = (luma_words < LIT_DEPTH) & (chroma_words < LIT_DEPTH);

  // readies
  always @(posedge clk) begin
    if (rst_port | rst_core) begin
      cmd_ready <= 1'b0;
      lit_ready <= 1'b0;
    end else begin
      cmd_ready <= command_room & ~ctrl_halt;
      lit_ready <= literal_room;
    end
  end

  assign busy = command_valid | (cmd_level != 8'd0);

endmodule
