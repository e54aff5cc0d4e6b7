// Output queue and east port of one pipe
//
// The port registers are the head of the queue and nine more entries wait
// behind them, one per credit. A push goes straight to the port registers when
// they are free and nothing waits. The ready input only opens the port
// registers and pops the queue, and every transfer returns one credit. Every
// next state is worked out for both values of ready, which then just selects.
module spr_outq #(
  parameter  PLANE = 0,
  parameter  LANES = 32,
  localparam EW    = PLANE ? 16 : 8,
  localparam G     = PLANE ? LANES / 4 : LANES,
  localparam RB    = PLANE ? 6 : 7,
  localparam CB    = PLANE ? 3 : 2,
  localparam D     = 9
) (
  input  wire            clk,
  input  wire            rst,
  input  wire            rst_port,
  input  wire            scan_en,

  // merged beat
  input  wire            push,
  input  wire [EW*G-1:0] push_data,
  input  wire [G-1:0]    push_mask,
  input  wire [6:0]      push_row,
  input  wire [2:0]      push_col,

  // east port
  output reg             east_valid,
  input  wire            east_ready,
  output wire [EW*G-1:0] east_data,
  output wire [G-1:0]    east_mask,
  output wire [RB-1:0]   east_row,
  output wire [CB-1:0]   east_col,

  output reg             credit_return
);

  localparam W = EW * G + G + RB + CB;

  genvar p;

  wire [W-1:0] incoming = {push_data, push_mask, push_row[RB-1:0], push_col[CB-1:0]};

  // Queue behind the port, one-hot pointers
  reg  [D-1:0] write_at;
  reg  [D-1:0] read_at;
  reg  [3:0]   fill;

  wire         waiting   = fill != 4'd0;
  wire         port_load = waiting | push;

  // A push is written at the free entry even when it goes straight to the
  // port, and then just not counted. This keeps ready off the entry gates.
  wire [W*D-1:0] entries;

  for (p = 0; p < D; p = p + 1) begin : entry
    wire         gclk;
    reg  [W-1:0] held;

    spr_clock_gate u_gate (
      .clk     (clk),
      .en      (push & write_at[p]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always @(posedge gclk) begin
      held <= incoming;
    end

    assign entries[W*p +: W] = held;
  end

  reg  [W-1:0] oldest;

  always @* begin : read
    integer q;

    oldest = {W{1'b0}};
    for (q = 0; q < D; q = q + 1)
      oldest = oldest | {W{read_at[q]}} & entries[W*q +: W];
  end

  // Queue state with the port opening, and with the port held by a low ready
  wire         open_store = push & waiting;
  wire [3:0]   open_fill  = fill + {3'd0, open_store} - {3'd0, waiting};
  wire [D-1:0] write_turn = {write_at[D-2:0], write_at[D-1]};
  wire [D-1:0] read_turn  = {read_at[D-2:0], read_at[D-1]};
  wire [D-1:0] open_write = open_store ? write_turn : write_at;
  wire [D-1:0] open_read  = waiting ? read_turn : read_at;

  wire [3:0]   idle_fill  = east_valid ? fill + {3'd0, push} : open_fill;
  wire [D-1:0] idle_write = east_valid ? (push ? write_turn : write_at) : open_write;
  wire [D-1:0] idle_read  = east_valid ? read_at : open_read;

  always @(posedge clk) begin
    if (rst) begin
      write_at <= {{(D-1){1'b0}}, 1'b1};
      read_at <= {{(D-1){1'b0}}, 1'b1};
      fill <= 4'd0;
    end else begin
      write_at <= east_ready ? open_write : idle_write;
      read_at <= east_ready ? open_read : idle_read;
      fill <= east_ready ? open_fill : idle_fill;
    end
  end

  // Port registers
  wire         port_gclk;
  reg  [W-1:0] port;

  spr_clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_load & (east_ready | ~east_valid)),
    .test_en (scan_en),
    .gclk    (port_gclk)
  );

  always @(posedge port_gclk) begin
    port <= waiting ? oldest : incoming;
  end

  // Valid also clears under the core reset, which ends one edge after the
  // port reset, so that the port never loads from a queue still in reset.
  always @(posedge clk) begin
    if (rst_port | rst)
      east_valid <= 1'b0;
    else
      east_valid <= east_ready ? port_load : east_valid | port_load;
  end

  always @(posedge clk) begin
    if (rst)
      credit_return <= 1'b0;
    else
      credit_return <= east_valid & east_ready;
  end

  assign {east_data, east_mask, east_row, east_col} = port;

endmodule
