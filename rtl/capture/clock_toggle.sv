// Trace clock divider for the clock-loss monitor
module clock_toggle (
  input  logic       trace_clk,
  input  logic       rst,
  output logic [2:0] toggle,
  output logic       vote_mismatch
);

  logic [2:0][3:0] copy_q;
  logic [2:0]      mismatch;

  // count to sixteen in three copies, each copy's top bit is its toggle
  for (genvar k = 0; k < 3; k++) begin : gen_copy
    logic [3:0] cur;

    tmr_reg #(.WIDTH(4), .REPORT_MISMATCH(k == 0)) copy (
      .clk(trace_clk), .rst(rst),
      .copy_a(copy_q[(k + 1) % 3]), .copy_b(copy_q[(k + 2) % 3]),
      .load(1'b1), .next(cur + 4'd1), .q(copy_q[k]), .voted(cur), .mismatch(mismatch[k]));

    assign toggle[k] = copy_q[k][3];
  end

  assign vote_mismatch = |mismatch;

endmodule
