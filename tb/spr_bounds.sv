`timescale 1ns/1ps

// Checks that no read past the end of an RTL array reaches state or a port

// History lanes of the merge stage
// A lane reads element pick of {merged, history}, ENTRIES elements, and the
// value is used only where the lane is loaded from history at this edge.
module spr_bounds_merge #(
  parameter int G       = 32,
  parameter int AW      = 7,
  parameter int ENTRIES = 96
) (
  input logic            clk,
  input logic            rst,
  input logic [G-1:0]    lane_hist,
  input logic [AW*G-1:0] pick
);

  // Registers hold no meaning before the first reset, so the checks wait for it
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst) armed <= 1'b1;
  end

  for (genvar j = 0; j < G; j++) begin : lane
    wire [AW-1:0] index = pick[AW*j +: AW];

    always @(posedge clk) begin
      if (armed && !rst && lane_hist[j] && (index >= ENTRIES || $isunknown(index)))
        $error("BOUNDS %m: history lane %0d reads element %0d of %0d", j, index, ENTRIES);
    end
  end

endmodule

// Literal ring words
// The elements go into the issue stage's d_lit register at every edge, taken
// or not, so every edge counts. The number of words follows the plane, which
// one bind statement can't spell as ports, so the index wires are reached by
// their upward name.
module spr_bounds_litwin #(
  parameter int SPAN  = 5,
  parameter int DEPTH = 6
) (
  input logic clk,
  input logic rst
);

  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst) armed <= 1'b1;
  end

  for (genvar p = 0; p < SPAN; p++) begin : word
    wire [2:0] index = spr_litwin.span_word[p].index;

    always @(posedge clk) begin
      if (armed && !rst && (index >= DEPTH || $isunknown(index)))
        $error("BOUNDS %m: literal word %0d reads ring entry %0d of %0d", p, index, DEPTH);
    end
  end

endmodule

// A netlist has none of these modules, and the simulator then leaves the
// binds unmade, so this file can stay in a gate-level build.
bind spr_merge spr_bounds_merge #(
  .G       (G),
  .AW      (AW),
  .ENTRIES (HIST + G)
) u_bounds (
  .clk       (clk),
  .rst       (rst),
  .lane_hist (al2_lane_hist),
  .pick      (al2_pick)
);

bind spr_litwin spr_bounds_litwin #(
  .SPAN  (SPAN),
  .DEPTH (DEPTH)
) u_bounds (
  .clk (clk),
  .rst (rst)
);

`ifdef SPR_BOUNDS_PLANT
// Planted faults for the checks' own test, in the luma pipe, chosen by
// +bounds_plant=NAME. Each forces a wire for one cycle and says so.
//   history  every select of the next history beat past the end
//   idle     the selects of the lanes that the next history beat leaves idle
//   literal  word 0 of the ring at entry 6, in a cycle without a take

// Merge selects
// The force goes on al1_pick, a wire, one stage ahead of the checked
// register. A forced register would keep its value after the release until
// its next assignment, and that edge could then be judged with a stale select.
module spr_bounds_plant_merge #(
  parameter int PLANE = 0,
  parameter int G     = 32,
  parameter int AW    = 7
) (
  input logic clk,
  input logic rst
);

  string plant = "";
  bit    done  = 1'b0;
  bit    held  = 1'b0;
  bit    wanted;
  logic [AW*G-1:0] planted;

  initial begin
    void'($value$plusargs("bounds_plant=%s", plant));
  end

  // Lanes that the next edge loads from history
  wire [G-1:0] next_hist = spr_merge.al1_active & spr_merge.al1_hist ? spr_merge.al1_mask : '0;

  always @(negedge clk) begin
    wanted = plant == "history" && next_hist != '0
          || plant == "idle" && next_hist != '0 && ~next_hist != '0;

    if (held) begin
      release spr_merge.al1_pick;
      held = 1'b0;
    end else if (PLANE == 0 && !done && !rst && wanted) begin
      for (int j = 0; j < G; j++)
        planted[AW*j +: AW] = plant == "idle" && next_hist[j] ? spr_merge.al1_pick[AW*j +: AW] : '1;
      force spr_merge.al1_pick = planted;
      $display("BOUNDS PLANT %s in %m: history lanes %h", plant, next_hist);
      held = 1'b1;
      done = 1'b1;
    end
  end

endmodule

// Ring index
module spr_bounds_plant_litwin #(
  parameter int PLANE = 0
) (
  input logic clk,
  input logic rst,
  input logic take,
  input logic [2:0] words
);

  string plant = "";
  bit    done  = 1'b0;
  bit    held  = 1'b0;

  initial begin
    void'($value$plusargs("bounds_plant=%s", plant));
  end

  always @(negedge clk) begin
    if (held) begin
      release spr_litwin.span_word[0].index;
      held = 1'b0;
    end else if (PLANE == 0 && plant == "literal" && !done && !rst && !take && words != 3'd0) begin
      force spr_litwin.span_word[0].index = 3'd6;
      $display("BOUNDS PLANT %s in %m: %0d words held", plant, words);
      held = 1'b1;
      done = 1'b1;
    end
  end

endmodule

bind spr_merge spr_bounds_plant_merge #(
  .PLANE (PLANE),
  .G     (G),
  .AW    (AW)
) u_plant (
  .clk (clk),
  .rst (rst)
);

bind spr_litwin spr_bounds_plant_litwin #(
  .PLANE (PLANE)
) u_plant (
  .clk   (clk),
  .rst   (rst),
  .take  (take),
  .words (words)
);
`endif
