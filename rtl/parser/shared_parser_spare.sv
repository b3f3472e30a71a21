// Spare datapath register

// A second register beside a parity-checked one, in its own hierarchy so that synthesis does not
// merge the two. The user takes a byte from here when the first register's byte fails its parity.
(* keep_hierarchy *)
module shared_parser_spare #(
  parameter int WIDTH = 1,
  parameter bit USE_LOAD = 1'b0
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A constant load is not folded across the kept hierarchy, so it is left out unless asked for.
  always_ff @(posedge clk) if (load || !USE_LOAD) q <= d;

endmodule
