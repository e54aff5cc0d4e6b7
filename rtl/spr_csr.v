// Control, status, error and counter registers on the core clock.
// The AXI slave hands over one request at a time by toggling request_toggle
// and holds its fields until acknowledge_toggle follows. A request is applied
// at the first core edge that sees it while neither the core nor the slave is
// in reset, and a read returns the values from before that edge's events.
module spr_csr (
  input  wire        clk,
  input  wire        rst,
  input  wire        axi_reset,

  // requests from the AXI slave
  input  wire        request_toggle,
  input  wire        request_write,
  input  wire [11:0] request_address,
  input  wire [31:0] request_data,
  input  wire [3:0]  request_strobe,
  output reg         acknowledge_toggle,
  output reg  [31:0] response_data,

  // control
  output reg         ctrl_halt,

  // status
  input  wire        intake_busy,
  input  wire        vector_busy,
  input  wire        luma_busy,
  input  wire        chroma_busy,
  input  wire [7:0]  cmd_level,
  input  wire [7:0]  luma_lit_level,
  input  wire [7:0]  chroma_lit_level,

  // events
  input  wire        ev_string,
  input  wire        ev_opcode,
  input  wire        ev_cu_header,
  input  wire        ev_no_cu,
  input  wire        ev_pred_index,
  input  wire        ev_past_cu,
  input  wire        luma_ev_src_range,
  input  wire        chroma_ev_src_range,
  input  wire        luma_ev_src_unready,
  input  wire        chroma_ev_src_unready,
  input  wire        luma_ev_beat,
  input  wire        chroma_ev_beat,
  input  wire        luma_ev_stall
);

  localparam [31:0] BLOCK_ID = 32'h5350_5231;

  // register words
  localparam [9:0] ID = 10'd0;
  localparam [9:0] CTRL = 10'd1;
  localparam [9:0] STATUS = 10'd2;
  localparam [9:0] ERR = 10'd3;
  localparam [9:0] STRINGS = 10'd4;
  localparam [9:0] LUMA_BEATS = 10'd5;
  localparam [9:0] CHROMA_BEATS = 10'd6;
  localparam [9:0] STALLS = 10'd7;

  reg [6:0]  error_flags;
  reg [31:0] string_count;
  reg [31:0] luma_beat_count;
  reg [31:0] chroma_beat_count;
  reg [31:0] stall_count;

  // request decode
  wire       apply = (request_toggle ^ acknowledge_toggle) & ~rst & ~axi_reset;
  wire       write = apply & request_write;
  wire       read = apply & ~request_write;
  wire [9:0] word = request_address[11:2];

  always @(posedge clk) begin
    if (axi_reset)
      acknowledge_toggle <= 1'b0;
    else if (apply)
      acknowledge_toggle <= request_toggle;
  end

  // control
  always @(posedge clk) begin
    if (rst)
      ctrl_halt <= 1'b0;
    else if (write & (word == CTRL) & request_strobe[0])
      ctrl_halt <= request_data[0];
  end

  // error flags, write one to clear
  // A new error at the edge of a clearing write stays set.
  wire [6:0] error_events = {
    luma_ev_src_unready | chroma_ev_src_unready,
    luma_ev_src_range | chroma_ev_src_range,
    ev_past_cu, ev_pred_index, ev_no_cu, ev_cu_header, ev_opcode
  };
  wire [6:0] error_clear = (write & (word == ERR)) ? request_data[6:0] : 7'd0;

  always @(posedge clk) begin
    if (rst)
      error_flags <= 7'd0;
    else
      error_flags <= (error_flags & ~error_clear) | error_events;
  end

  // counters
  // A write clears a counter, and an event at the same edge counts after it.
  always @(posedge clk) begin
    if (rst) begin
      string_count <= 32'd0;
      luma_beat_count <= 32'd0;
      chroma_beat_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      if (write & (word == STRINGS))
        string_count <= {31'd0, ev_string};
      else if (ev_string)
        string_count <= string_count + 32'd1;

      if (write & (word == LUMA_BEATS))
        luma_beat_count <= {31'd0, luma_ev_beat};
      else if (luma_ev_beat)
        luma_beat_count <= luma_beat_count + 32'd1;

      if (write & (word == CHROMA_BEATS))
        chroma_beat_count <= {31'd0, chroma_ev_beat};
      else if (chroma_ev_beat)
        chroma_beat_count <= chroma_beat_count + 32'd1;

      if (write & (word == STALLS))
        stall_count <= {31'd0, luma_ev_stall};
      else if (luma_ev_stall)
        stall_count <= stall_count + 32'd1;
    end
  end

  // read mux
  wire busy = intake_busy | vector_busy | luma_busy | chroma_busy;
  wire [31:0] status = {chroma_lit_level, luma_lit_level, cmd_level, 7'd0, busy};
  reg  [31:0] read_value;

  always @* begin
    case (word)
      ID: read_value = BLOCK_ID;
      CTRL: read_value = {31'd0, ctrl_halt};
      STATUS: read_value = status;
      ERR: read_value = {25'd0, error_flags};
      STRINGS: read_value = string_count;
      LUMA_BEATS: read_value = luma_beat_count;
      CHROMA_BEATS: read_value = chroma_beat_count;
      STALLS: read_value = stall_count;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (read)
      response_data <= read_value;
  end

endmodule
