// Scan shift of the routed netlist: every chain against its traced length and polarity

`timescale 1ns/1ps

package spr_scan_probe;
  bit shifting;
  int macros;
  int enable_checks;
  int enable_faults;
endpackage

// Bound into every macro model, so that it sees the netlist's pins
module spr_scan_enable_probe #(
  parameter bit COUNTED = 1'b1
) (
  input wire clk,
  input wire enable
);

  initial if (COUNTED) spr_scan_probe::macros++;

  // Checked on both edges: the rising edge is where the macro acts, the
  // falling one where the pin has settled after the shift.
  always @(clk) begin
    if (spr_scan_probe::shifting) begin
      spr_scan_probe::enable_checks++;
      if (enable !== 1'b0) begin
        spr_scan_probe::enable_faults++;
        if (spr_scan_probe::enable_faults <= 10)
          $error("macro enable %b during shift at %m, %t", enable, $time);
      end
    end
  end

endmodule

bind fakeram_256x128 spr_scan_enable_probe store_enable (.clk(clk), .enable(ce_in));
bind fakeregfile_128x64 spr_scan_enable_probe write_enable (.clk(wclk), .enable(wen_in));
bind fakeregfile_128x64 spr_scan_enable_probe #(.COUNTED(1'b0)) read_enable (.clk(rclk), .enable(ren_in));
bind fakeregfile_64x64 spr_scan_enable_probe write_enable (.clk(wclk), .enable(wen_in));
bind fakeregfile_64x64 spr_scan_enable_probe #(.COUNTED(1'b0)) read_enable (.clk(rclk), .enable(ren_in));

module spr_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD = 10.0;

  // Shift clock into both clock ports, as in the shift constraints
  logic scan_clock = 1'b0;
  always #(PERIOD / 2) scan_clock = ~scan_clock;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs held quiet, resets inactive
  spr_recon dut (
    .clk           (scan_clock),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .cmd_data      (64'd0),
    .lit_valid     (1'b0),
    .lit_ready     (),
    .lit_data      (64'd0),
    .lit_chroma    (1'b0),
    .luma_valid    (),
    .luma_ready    (1'b1),
    .luma_data     (),
    .luma_mask     (),
    .luma_row      (),
    .luma_col      (),
    .chroma_valid  (),
    .chroma_ready  (1'b1),
    .chroma_data   (),
    .chroma_mask   (),
    .chroma_row    (),
    .chroma_col    (),
    .s_axi_aclk    (scan_clock),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // Traced chains
  int length [CHAINS];
  bit inverted [CHAINS];
  int expected_macros;
  int longest;

  // Pattern history, one bit a chain for each rising edge
  logic [CHAINS-1:0] history [MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failures;

  function automatic logic [31:0] next_state(logic [31:0] state);
    // xorshift32
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int seed;
    int cycles;
    int reported;
    logic [31:0] state [CHAINS];
    logic [CHAINS-1:0] expected;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no traced length or polarity for chain %0d", chain);
        $fatal(1);
      end
      inverted[chain] = value[0];
      if (length[chain] < 1 || 2 * length[chain] + 16 > MAX_CYCLES) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
    end
    if (!$value$plusargs("macros=%d", expected_macros)) begin
      $display("SCAN FAIL: no macro count");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h7f4a7c15);
      if (state[chain] == 0)
        state[chain] = 1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // A full load and a full unload of the longest chain
    cycles = 2 * longest + 16;
    $display("SCAN shifting %0d cycles, longest chain %0d flops, seed %0d", cycles, longest, seed);

    spr_scan_probe::shifting = 1'b1;
    reported = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      history[cycle] = scan_in;

      @(posedge scan_clock);
      @(negedge scan_clock);

      // After edge number cycle, the bit taken at edge cycle - length + 1 is out
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle - length[chain] + 1;
        if (source < 0)
          continue;
        expected[chain] = history[source][chain] ^ inverted[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (reported++ < 20)
            $display("SCAN ERROR chain %0d cycle %0d: scan_out is %b", chain, cycle, scan_out[chain]);
        end else if (scan_out[chain] !== expected[chain]) begin
          mismatches[chain]++;
          if (reported++ < 20)
            $display("SCAN ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected[chain]);
        end
      end
    end
    spr_scan_probe::shifting = 1'b0;

    // Tally by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %5d flops, %s, %5d bits compared, %0d wrong, %0d unknown", chain,
               length[chain], inverted[chain] ? "inverting" : "non-inverting", compared[chain],
               mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] < length[chain])
        failures++;
    end

    $display("SCAN macro enables: %0d macros probed of %0d, %0d checks, %0d active", spr_scan_probe::macros,
             expected_macros, spr_scan_probe::enable_checks, spr_scan_probe::enable_faults);
    if (spr_scan_probe::macros != expected_macros || spr_scan_probe::enable_faults != 0 ||
        spr_scan_probe::enable_checks == 0)
      failures++;

    if (failures == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL: %0d checks failed", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
