// Bank array writer grant
(* keep_hierarchy *)
module bank_array_grant (
  input  logic [7:0][2:0] wr_count,
  output logic [7:0]      granted,
  output logic [7:0][2:0] write_count
);

  // take the lowest writing core
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int c = 0; c < 8; c++) begin
      granted[c]     = wr_count[c] != 3'd0 && !taken;
      taken          = taken || wr_count[c] != 3'd0;
      write_count[c] = granted[c] ? wr_count[c] : 3'd0;
    end
  end

endmodule
