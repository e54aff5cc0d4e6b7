// Output queue and east port of one pipe
//
// The port registers are the head of the queue and nine more entries wait
// behind them, one per credit. A push goes straight to the port registers when
// they are free and nothing waits. The ready input only opens the port
// registers and pops the queue, and every transfer returns one credit.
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

  wire         waiting = fill != 4'd0;
  wire         open    = ~east_valid | east_ready;
  wire         bypass  = open & ~waiting;
  wire         store   = push & ~bypass;
  wire         pop     = open & waiting;

  wire [W*D-1:0] entries;

  for (p = 0; p < D; p = p + 1) begin : entry
    wire         gclk;
    reg  [W-1:0] held;

    spr_clock_gate u_gate (
      .clk     (clk),
      .en      (store & write_at[p]),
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

  always @(posedge clk) begin
    if (rst) begin
      write_at <= {{(D-1){1'b0}}, 1'b1};
      read_at <= {{(D-1){1'b0}}, 1'b1};
      fill <= 4'd0;
    end else begin
      if (store)
        write_at <= {write_at[D-2:0], write_at[D-1]};
      if (pop)
        read_at <= {read_at[D-2:0], read_at[D-1]};
      fill <= fill + {3'd0, store} - {3'd0, pop};
    end
  end

  // Port registers
  wire         port_gclk;
  reg  [W-1:0] port;

  spr_clock_gate u_port_gate (
    .clk     (clk),
    .en      (open & (waiting | push)),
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
    else if (open)
      east_valid <= waiting | push;
  end

  always @(posedge clk) begin
    if (rst)
      credit_return <= 1'b0;
    else
      credit_return <= east_valid & east_ready;
  end

  assign {east_data, east_mask, east_row, east_col} = port;

endmodule
