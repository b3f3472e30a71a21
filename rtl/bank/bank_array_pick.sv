// Bank array two-way record pick
(* keep_hierarchy *)
module bank_array_pick #(
  parameter int WIDTH = 1
) (
  input  logic             first_select,
  input  logic [WIDTH-1:0] first,
  input  logic             second_select,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] picked
);

  assign picked = ({WIDTH{first_select}} & first) | ({WIDTH{second_select}} & second);

endmodule
