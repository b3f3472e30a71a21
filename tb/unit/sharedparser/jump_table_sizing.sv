// Three-packet jump table, sizing only

// The end of a three-packet walk from every window position, registered a
// stage ahead as the stage-ahead restructure would need it. It leaves out the
// completeness, SYNC and TIMESTAMP rules, so its size and depth are lower
// bounds. The inputs are registered so that it can be placed alone.
module jump_table_sizing (
  input  logic             clk,
  input  logic [15:0][2:0] size,
  input  logic [15:0]      fits_second,
  input  logic [15:0]      fits_third,
  input  logic [15:0]      bad,
  input  logic [15:0][3:0] pad_run,
  output logic [15:0][4:0] walk_end
);

  logic [15:0][2:0] size_q;
  logic [15:0]      fits_second_q;
  logic [15:0]      fits_third_q;
  logic [15:0]      bad_q;
  logic [15:0][3:0] pad_run_q;
  logic [15:0][4:0] walk_next;

  always_ff @(posedge clk) begin
    size_q        <= size;
    fits_second_q <= fits_second;
    fits_third_q  <= fits_third;
    bad_q         <= bad;
    pad_run_q     <= pad_run;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] first, second, third;
      logic [4:0] one, two, three;
      logic       take_second, take_third;

      // walk one, two and three packets from position i
      first       = bad_q[i] ? 4'd1 : 4'(size_q[i]) + 4'd1;
      one         = 5'(first);
      second      = 4'(size_q[(i + 32'(one)) % 16]) + 4'd1;
      take_second = !bad_q[i] && fits_second_q[(i + 32'(one)) % 16];
      two         = take_second ? one + 5'(second) : one;
      third       = 4'(size_q[(i + 32'(two)) % 16]) + 4'd1;
      take_third  = take_second && fits_third_q[(i + 32'(two)) % 16];
      three       = take_third ? two + 5'(third) : two;

      // skip the PAD run after the last packet
      walk_next[i] = three + 5'(pad_run_q[(i + 32'(three)) % 16]);
    end
  end

  always_ff @(posedge clk) walk_end <= walk_next;

endmodule
