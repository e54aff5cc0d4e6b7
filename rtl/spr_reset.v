// Staged core reset
module spr_reset (
  input  wire clk,
  input  wire rst_n,
  output wire rst_port,
  output reg  rst_core
);

  // Port readies and valids take the reset at the first edge that samples it,
  // and the rest of the core one edge later, so no port takes a transfer that
  // the logic behind it would lose.
  assign rst_port = ~rst_n;

  always @(posedge clk) begin
    rst_core <= ~rst_n;
  end

endmodule
