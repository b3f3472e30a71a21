// Parser input hold

// The input stage's enable is kept apart from the control copies' own next-state logic, because
// synthesis otherwise shares one LUT between the enable and copy 0, and that LUT sits near the
// input registers, far from the copy.
(* keep_hierarchy *)
module shared_parser_hold (
  input  logic       advance,
  input  logic [2:0] retake,
  input  logic       valid,
  input  logic       close,
  input  logic       tables_bad,
  output logic       rotating,
  output logic       front
);

  logic retake_start;

  assign rotating     = retake != 3'd0;
  assign retake_start = ~rotating & valid & ~close & tables_bad;
  assign front        = advance & ~rotating & ~retake_start;

endmodule
