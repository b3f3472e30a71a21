// Triplicated register field
//
// Three tmr_reg copies in separate hierarchy instances. The user computes
// copy k's next value from copy_voted[k] alone, so that no LUT feeds two
// copies. Every copy rewrites its vote each cycle, so a single upset lasts at
// most one cycle and never reaches a vote.
module tmr_field #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] copy_next [3] = '{'0, '0, '0},
  output logic [WIDTH-1:0] copy_voted [3],
  // one next value for all copies, for the units not yet converted
  input  logic [WIDTH-1:0] next = '0,
  output logic [WIDTH-1:0] value,
  output logic             mismatch
);

  logic [WIDTH-1:0] copy_q [3];
  logic [2:0]       copy_mismatch;

  // An unconnected next port reads 0, so a user drives either copy_next or
  // next, and the OR below folds away in synthesis.
  for (genvar k = 0; k < 3; k++) begin : gen_copy
    tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (copy_q[(k + 1) % 3]),
      .copy_b   (copy_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (copy_next[k] | next),
      .q        (copy_q[k]),
      .voted    (copy_voted[k]),
      .mismatch (copy_mismatch[k])
    );
  end

  assign value    = copy_voted[0];
  assign mismatch = |copy_mismatch;

endmodule

// Units that still pass one shared next value leave copy_voted open.
`ifdef VERILATOR
`verilator_config
lint_off -rule PINMISSING -file "*" -match "*missing pin: 'copy_voted'"
`endif
