// Each reset alone on the routed netlist, from an unknown start

`timescale 1ns/1ps

module spr_reset_tb;

  localparam real PERIOD = 0.952;

  // Edges of the reset's own clock: the two that the interface needs to have
  // the whole domain in reset (E0 and E0 + 1), then a stretch after release
  localparam int RESET_EDGES = 2;
  localparam int EDGES_AFTER = 40;

  // Both clocks from one process, so that their rising edges fall in the same step
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  initial forever begin
    #(PERIOD / 2);
    clk = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #(PERIOD / 2);
    clk = 1'b0;
  end

  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;

  wire        cmd_ready;
  wire        lit_ready;
  wire        luma_valid;
  wire        chroma_valid;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [1:0]  s_axi_rresp;

  // No traffic: every valid low, every ready high
  spr_recon dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (64'd0),
    .lit_valid     (1'b0),
    .lit_ready     (lit_ready),
    .lit_data      (64'd0),
    .lit_chroma    (1'b0),
    .luma_valid    (luma_valid),
    .luma_ready    (1'b1),
    .luma_data     (),
    .luma_mask     (),
    .luma_row      (),
    .luma_col      (),
    .chroma_valid  (chroma_valid),
    .chroma_ready  (1'b1),
    .chroma_data   (),
    .chroma_mask   (),
    .chroma_row    (),
    .chroma_col    (),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (s_axi_rresp)
  );

  string run;
  bit core;
  int errors;
  int checks;

  // One output against its expected value, which must be known
  task automatic check(string name, logic [1:0] value, logic [1:0] expected, string phase, int edge_count);
    checks++;
    if ($isunknown(value) || value !== expected) begin
      errors++;
      if (errors <= 20)
        $display("RESET ERROR %s, %s edge %0d: %s is %b, expected %b", run, phase, edge_count, name, value,
                 expected);
    end
  endtask

  // Outputs checked in each run
  // The core run (+reset=core) checks the core's handshake outputs and the AXI
  // run (+reset=axi) the slave's, with bresp and rresp, which the slave drives
  // as constants. The unit has no interrupt output. The other domain's outputs
  // are left out because nothing resets them in that run. The data buses
  // (luma and chroma data, mask, row and column, and s_axi_rdata) are left out
  // of both, because they are only defined while their valid is high and no
  // transfer is made.
  task automatic check_outputs(string phase, int edge_count, logic ready);
    if (core) begin
      check("cmd_ready", {1'b0, cmd_ready}, {1'b0, ready}, phase, edge_count);
      check("lit_ready", {1'b0, lit_ready}, {1'b0, ready}, phase, edge_count);
      check("luma_valid", {1'b0, luma_valid}, 2'b00, phase, edge_count);
      check("chroma_valid", {1'b0, chroma_valid}, 2'b00, phase, edge_count);
    end else begin
      check("s_axi_awready", {1'b0, s_axi_awready}, {1'b0, ready}, phase, edge_count);
      check("s_axi_wready", {1'b0, s_axi_wready}, {1'b0, ready}, phase, edge_count);
      check("s_axi_arready", {1'b0, s_axi_arready}, {1'b0, ready}, phase, edge_count);
      check("s_axi_bvalid", {1'b0, s_axi_bvalid}, 2'b00, phase, edge_count);
      check("s_axi_rvalid", {1'b0, s_axi_rvalid}, 2'b00, phase, edge_count);
      check("s_axi_bresp", s_axi_bresp, 2'b00, phase, edge_count);
      check("s_axi_rresp", s_axi_rresp, 2'b00, phase, edge_count);
    end
  endtask

  // A rising edge of the reset's own clock, then the middle of that clk cycle
  task automatic next_edge();
    if (core)
      @(posedge clk);
    else
      @(posedge s_axi_aclk);
    @(negedge clk);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    if (!$value$plusargs("reset=%s", run) || !(run inside {"core", "axi", "power_up"})) begin
      $display("RESET FAIL: +reset=core, +reset=axi or +reset=power_up must be given");
      $fatal(1);
    end
    core = run != "axi";

    // Power-up order: the slave is reset and released first, while the core
    // domain is still unknown, and the core reset then comes alone. The core
    // run without it shows what a slave that was never reset does to the core.
    if (run == "power_up") begin
      s_axi_aresetn = 1'b0;
      repeat (4) @(posedge s_axi_aclk);
      s_axi_aresetn = 1'b1;
      repeat (4) @(posedge s_axi_aclk);
      @(negedge clk);
    end

    // Asserted from the start, the other reset high throughout
    if (core)
      rst_n = 1'b0;
    else
      s_axi_aresetn = 1'b0;

    // Edges E0 and E0 + 1 (A0 and A0 + 1): readies and valids low from the first
    for (int edge_count = 0; edge_count < RESET_EDGES; edge_count++) begin
      next_edge();
      check_outputs("in reset", edge_count, 1'b0);
    end

    // R0 is the next edge; readies are high from R0 + 1 and valids stay low
    if (core)
      rst_n = 1'b1;
    else
      s_axi_aresetn = 1'b1;
    for (int edge_count = 0; edge_count < EDGES_AFTER; edge_count++) begin
      next_edge();
      check_outputs("after release", edge_count, edge_count >= 1);
    end

    $display("RESET %s: %0d checks, %0d errors", run, checks, errors);
    if (errors == 0)
      $display("RESET PASS %s", run);
    else begin
      $display("RESET FAIL %s", run);
      $error("%s reset failed", run);
    end
    $finish;
  end

endmodule
