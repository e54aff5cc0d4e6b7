// Show-ahead FIFO of 64-bit words in a register file macro.
// Words leave through a head register. The macro's read data, which it holds
// until the next read, serves as a second stage behind the head, so a read is
// issued only when that stage is free or moves into the head at the same edge.
// A word pushed while the macro and both stages are empty goes straight into
// the head, one edge after it was pushed.
module spr_rf_fifo #(
  parameter  DEPTH = 128,
  localparam ADDRESS_BITS = (DEPTH == 128) ? 7 : 6
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        push,
  input  wire [63:0] push_data,

  output reg         head_valid,
  output reg  [63:0] head_data,
  input  wire        pop,

  output reg  [7:0]  level
);

  reg [ADDRESS_BITS-1:0] write_address;
  reg [ADDRESS_BITS-1:0] read_address;
  reg [ADDRESS_BITS:0]   stored;
  reg                    staged;
  wire [63:0]            read_data;

  // data movement
  wire head_free = ~head_valid | pop;
  wire take_staged = head_free & staged;
  wire bypass = push & head_free & ~staged & (stored == 0);
  wire write = push & ~bypass;
  wire read = (stored != 0) & (~staged | take_staged);

  spr_rf_1r1w #(.DEPTH(DEPTH)) u_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (write),
    .waddr   (write_address),
    .wdata   (push_data),
    .re      (read),
    .raddr   (read_address),
    .rdata   (read_data)
  );

  // head register
  always @(posedge clk) begin
    if (take_staged)
      head_data <= read_data;
    else if (bypass)
      head_data <= push_data;
  end

  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (take_staged | bypass)
      head_valid <= 1'b1;
    else if (pop)
      head_valid <= 1'b0;
  end

  // macro pointers and occupancy
  always @(posedge clk) begin
    if (rst) begin
      write_address <= 0;
      read_address <= 0;
      stored <= 0;
      staged <= 1'b0;
      level <= 8'd0;
    end else begin
      if (write)
        write_address <= write_address + 1'b1;
      if (read)
        read_address <= read_address + 1'b1;
      stored <= stored + write - read;
      staged <= read | (staged & ~take_staged);
      level <= level + push - pop;
    end
  end

endmodule
