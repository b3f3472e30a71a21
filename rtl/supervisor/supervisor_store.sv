// Event log and counter store, 1,024 words of 72 bits
module supervisor_store (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [71:0] write_word,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [71:0] read_word
);

  // An all-zero word is a valid codeword, so the store starts clean. A word
  // is never read in the cycle it is written, so no collision logic is built.
  (* no_rw_check *)
  logic [71:0] memory [1024];

  initial begin
    for (int i = 0; i < 1024; i++) memory[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_word;
    if (read_enable)  read_word <= memory[read_address];
  end

endmodule
