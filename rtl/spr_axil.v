// AXI4-Lite slave on s_axi_aclk, serving one transaction at a time.
// The address and data channels are held until a whole write or read has
// arrived, and the transaction is then handed to the registers on clk as one
// request by a toggle. The response is given when the acknowledge toggle
// follows. A write goes ahead of a read that arrived at the same edge.
module spr_axil (
  input  wire        s_axi_aclk,
  input  wire        s_axi_aresetn,
  input  wire        rst_core,

  // AXI4-Lite slave
  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output reg         s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output reg         s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  // requests to the registers
  output reg         axi_reset,
  output reg         request_toggle,
  output reg         request_write,
  output reg  [11:0] request_address,
  output reg  [31:0] request_data,
  output reg  [3:0]  request_strobe,
  input  wire        acknowledge_toggle,
  input  wire [31:0] response_data
);

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // staged reset
  // The port readies and valids fall at the first edge that samples the
  // reset, the rest of the slave one edge later.
  wire port_reset = ~s_axi_aresetn;

  always @(posedge s_axi_aclk) begin
    axi_reset <= ~s_axi_aresetn;
  end

  // handshakes
  wire address_write_taken = s_axi_awvalid & s_axi_awready;
  wire data_write_taken = s_axi_wvalid & s_axi_wready;
  wire address_read_taken = s_axi_arvalid & s_axi_arready;
  wire write_response_done = s_axi_bvalid & s_axi_bready;
  wire read_response_done = s_axi_rvalid & s_axi_rready;

  // held channels
  reg        have_write_address;
  reg        have_write_data;
  reg        have_read_address;
  reg        waiting;
  reg [11:0] write_address;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg [11:0] read_address;

  always @(posedge s_axi_aclk) begin
    if (address_write_taken)
      write_address <= s_axi_awaddr;
    if (data_write_taken) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (address_read_taken)
      read_address <= s_axi_araddr;
  end

  // request issue, writes first
  wire idle = ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;
  wire issue_write = idle & have_write_address & have_write_data;
  wire issue_read = idle & have_read_address & ~issue_write;
  wire acknowledged = waiting & (acknowledge_toggle == request_toggle);

  always @(posedge s_axi_aclk) begin
    if (issue_write | issue_read) begin
      request_write <= issue_write;
      request_address <= issue_write ? write_address : read_address;
      request_data <= write_data;
      request_strobe <= write_strobe;
    end
  end

  // next state
  wire next_write_address = (have_write_address | address_write_taken) & ~issue_write;
  wire next_write_data = (have_write_data | data_write_taken) & ~issue_write;
  wire next_read_address = (have_read_address | address_read_taken) & ~issue_read;
  wire next_waiting = (waiting & ~acknowledged) | issue_write | issue_read;
  wire next_bvalid = (s_axi_bvalid & ~write_response_done) | (acknowledged & request_write);
  wire next_rvalid = (s_axi_rvalid & ~read_response_done) | (acknowledged & ~request_write);
  wire next_empty = ~next_write_address & ~next_write_data & ~next_read_address & ~next_waiting & ~next_bvalid & ~next_rvalid;

  always @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      have_write_address <= 1'b0;
      have_write_data <= 1'b0;
      have_read_address <= 1'b0;
      waiting <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      have_write_address <= next_write_address;
      have_write_data <= next_write_data;
      have_read_address <= next_read_address;
      waiting <= next_waiting;
      if (issue_write | issue_read)
        request_toggle <= ~request_toggle;
    end
  end

  // responses
  always @(posedge s_axi_aclk) begin
    if (acknowledged & ~request_write)
      s_axi_rdata <= response_data;
  end

  always @(posedge s_axi_aclk) begin
    if (port_reset | axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= next_bvalid;
      s_axi_rvalid <= next_rvalid;
    end
  end

  // readies
  // A ready is high when its channel can be taken at the next edge: every
  // channel when the slave is empty, and the missing half of a write. A core
  // reset keeps them low, and a request already taken waits for the core.
  always @(posedge s_axi_aclk) begin
    if (port_reset | axi_reset | rst_core) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= next_empty | (next_write_data & ~next_write_address);
      s_axi_wready <= next_empty | (next_write_address & ~next_write_data);
      s_axi_arready <= next_empty;
    end
  end

endmodule
