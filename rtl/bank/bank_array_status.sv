// Bank array slot status copy
(* keep_hierarchy *)
module bank_array_status #(
  parameter int SLOTS = 5
) (
  input  logic                  clk,
  input  logic [SLOTS-1:0]      enable,
  input  logic [SLOTS-1:0]      load,
  input  logic [1:0]            read_status,
  input  logic [SLOTS-1:0][1:0] voted,
  output logic [SLOTS-1:0][1:0] status
);

  // load, shift or hold each slot from the voted status
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (enable[i] && load[i])               status[i] <= read_status;
      else if (enable[i] && i < SLOTS - 1)    status[i] <= voted[(i < SLOTS - 1) ? i + 1 : i];
      else                                    status[i] <= voted[i];
    end
  end

endmodule
