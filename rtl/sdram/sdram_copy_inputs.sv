// SDRAM capture copy inputs
(* keep_hierarchy *)
module sdram_copy_inputs #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] shared,
  output logic [WIDTH-1:0] own
);

  assign own = shared;

endmodule
