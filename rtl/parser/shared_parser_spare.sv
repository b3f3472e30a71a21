// Spare datapath register

// A second register beside a parity-checked one, in its own hierarchy so that synthesis does not
// merge the two. The user takes a byte from here when the first register's byte fails its parity.
(* keep_hierarchy *)
module shared_parser_spare #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) q <= d;

endmodule
