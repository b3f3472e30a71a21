// Triplicated register copy with voter
//
// Instantiate three times (copy0..copy2), each in its own hierarchy instance.
// Every copy votes the three current values and applies its own next-state
// input, so the copies stay separate flip-flops through synthesis.
(* keep_hierarchy *)
module tmr_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit USE_LOAD = 1'b0,      // 0: load is ignored and next is taken every cycle
  parameter bit REPORT_MISMATCH = 1'b1  // set in one copy of a group, which flags its mismatches
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] copy_a,      // the other two copies
  input  logic [WIDTH-1:0] copy_b,
  input  logic             load,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] q,           // this copy's flip-flops
  output logic [WIDTH-1:0] voted,       // majority of all three
  output logic             mismatch     // the three copies disagree, in the reporting copy
);

  assign voted = (q & copy_a) | (q & copy_b) | (copy_a & copy_b);

  // Compare in the reporting copy only. Every user ORs the copies' flags, and
  // a compare in every copy costs about one LUT per bit in each of them.
  if (REPORT_MISMATCH) begin : gen_report
    assign mismatch = |((q ^ copy_a) | (q ^ copy_b));
  end else begin : gen_quiet
    assign mismatch = 1'b0;
  end

  // Take next every cycle unless USE_LOAD is set. A constant load cannot be
  // folded across the kept hierarchy, so the hold multiplexer would cost a
  // LUT per bit in every copy. Without load, next is computed from the vote,
  // which scrubs an upset copy.
  logic load_used;
  assign load_used = USE_LOAD ? load : 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            q <= RESET_VALUE;
    else if (load_used) q <= next;
    else                q <= voted;
  end

endmodule
