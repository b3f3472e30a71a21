// Free-running divide by sixteen for a clock monitor
module clock_divider (
  input  logic clk,
  output logic toggle
);

  // No reset, so that the toggle keeps running while the domain of this
  // clock is held in reset and the monitor sees the clock itself.
  logic [3:0] count;

  initial count = 4'd0;

  always_ff @(posedge clk) count <= count + 4'd1;

  assign toggle = count[3];

endmodule
