// Trigger count tests
(* keep_hierarchy *)
module trigger_count_tests (
  input  logic [31:0] post_trigger_count,
  input  logic [31:0] pretrigger_count,
  output logic        count_zero,
  output logic        count_one,
  output logic        count_two,
  output logic        count_three,
  output logic        pretrigger_zero,
  output logic        pretrigger_one,
  output logic        pretrigger_two,
  output logic        pretrigger_three
);

  assign count_zero      = post_trigger_count == 32'd0;
  assign count_one       = post_trigger_count == 32'd1;
  assign count_two       = post_trigger_count == 32'd2;
  assign count_three     = post_trigger_count == 32'd3;
  assign pretrigger_zero = pretrigger_count == 32'd0;
  assign pretrigger_one  = pretrigger_count == 32'd1;
  assign pretrigger_two  = pretrigger_count == 32'd2;
  assign pretrigger_three = pretrigger_count == 32'd3;

endmodule
