// Lane settings reset of one copy
(* keep_hierarchy *)
module setting_release (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // assert with the copy's reset, release a clock after it
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) rst_out <= 1'b1;
    else        rst_out <= 1'b0;
  end

endmodule
