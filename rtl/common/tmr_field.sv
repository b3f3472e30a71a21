// Triplicated register field
//
// Three tmr_reg copies in separate hierarchy instances. The user logic reads
// copy 0's vote; every copy rewrites the vote each cycle, so a single upset
// lasts at most one cycle and never reaches the output.
module tmr_field #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] value,
  output logic             mismatch
);

  logic [WIDTH-1:0] copy_q     [3];
  logic [WIDTH-1:0] copy_voted [3];
  logic [2:0]       copy_mismatch;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (copy_q[(k + 1) % 3]),
      .copy_b   (copy_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (next),
      .q        (copy_q[k]),
      .voted    (copy_voted[k]),
      .mismatch (copy_mismatch[k])
    );
  end

  assign value    = copy_voted[0];
  assign mismatch = |copy_mismatch;

endmodule
