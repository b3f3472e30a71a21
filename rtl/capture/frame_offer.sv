// Frame FIFO write request of one assembly copy
(* keep_hierarchy *)
module frame_offer (
  input  logic [2:0] offer,
  output logic       request
);

  assign request = (offer[0] && offer[1]) || (offer[0] && offer[2]) || (offer[1] && offer[2]);

endmodule
