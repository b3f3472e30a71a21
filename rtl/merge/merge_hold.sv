// Register of one triplicated copy
(* keep_hierarchy *)
module merge_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             take,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] q
);

  // The release decision arrives last, so it only selects between two values
  // that are ready early. The cell boundary keeps synthesis from folding the
  // select into the logic before it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)       q <= '0;
    else if (take) q <= taken;
    else           q <= held;
  end

endmodule
