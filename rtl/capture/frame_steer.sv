// Steering fields of a stored frame word
(* keep_hierarchy *)
module frame_steer
  import eltanin_pkg::*;
(
  input  logic [143:0] word,
  output logic [27:0]  fields
);

  // kind, loss mask and the syndromes of both halves
  assign fields = {word[135:132], word[7:0], secded_syndrome(word[143:72]), secded_syndrome(word[71:0])};

endmodule
