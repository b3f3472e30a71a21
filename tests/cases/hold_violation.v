// Hold violation for the hold check of the timing report
module hold_violation (
  input  wire clk,
  input  wire d,
  output reg  b,
  output reg  c
);

  wire clk_1, clk_2, clk_3, clk_late;
  reg  a, e;

  // delay a second clock through four LUTs
  (* keep *) LUT4 #(.INIT(16'haaaa)) delay_1 (.A(clk),   .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_1));
  (* keep *) LUT4 #(.INIT(16'haaaa)) delay_2 (.A(clk_1), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_2));
  (* keep *) LUT4 #(.INIT(16'haaaa)) delay_3 (.A(clk_2), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_3));
  (* keep *) LUT4 #(.INIT(16'haaaa)) delay_4 (.A(clk_3), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_late));

  // cross between the two clocks both ways
  always @(posedge clk)      a <= d;
  always @(posedge clk_late) b <= a;
  always @(posedge clk_late) e <= d;
  always @(posedge clk)      c <= e;

endmodule
