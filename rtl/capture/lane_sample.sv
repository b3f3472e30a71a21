// Lane sampling register bank
(* keep_hierarchy *)
module lane_sample #(
  parameter int LANES   = 17,
  parameter bit FALLING = 1'b0
) (
  input  logic             clk,
  input  logic [LANES-1:0] d,
  output logic [LANES-1:0] q
);

  // keep the process so that the three banks of a lane are never merged
  logic [LANES-1:0] sample;

  if (FALLING) begin : gen_fall
    (* keep *) always_ff @(negedge clk) sample <= d;
  end else begin : gen_rise
    (* keep *) always_ff @(posedge clk) sample <= d;
  end

  assign q = sample;

endmodule
