// Bank array sub-bank RAM
module bank_array_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // reads never meet a write to the same entry, so skip the collision bypass
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  // Clear the output of a sub-bank that is not read, so the slice can OR the
  // sub-banks instead of selecting one. This maps onto the EBR output reset.
  always_ff @(posedge clk) begin
    if (read_enable) read_data <= memory[read_address];
    else             read_data <= '0;
  end

endmodule
