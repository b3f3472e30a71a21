// Triplicated register copy with voter
//
// Instantiate three times (copy0..copy2), each in its own hierarchy instance.
// Every copy votes the three current values and applies its own next-state
// input, so the copies stay separate flip-flops through synthesis.
(* keep_hierarchy *)
module tmr_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] copy_a,      // the other two copies
  input  logic [WIDTH-1:0] copy_b,
  input  logic             load,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] q,           // this copy's flip-flops
  output logic [WIDTH-1:0] voted,       // majority of all three
  output logic             mismatch     // this copy disagrees with the vote
);

  assign voted    = (q & copy_a) | (q & copy_b) | (copy_a & copy_b);
  assign mismatch = |(q ^ voted);

  // write back the vote every cycle to scrub an upset copy
  always_ff @(posedge clk or posedge rst) begin
    if (rst)       q <= RESET_VALUE;
    else if (load) q <= next;
    else           q <= voted;
  end

endmodule
