// Staged jump table, sizing only

// The three-packet walk end of jump_table_sizing split over three registered
// stages, one position lookup per stage, over a window of POSITIONS bytes. It
// leaves out the completeness, SYNC and TIMESTAMP rules like the single-stage
// table, so its size and depth are lower bounds.
module jump_table_staged #(
  parameter int POSITIONS = 24
) (
  input  logic                      clk,
  input  logic [POSITIONS-1:0][2:0] size,
  input  logic [POSITIONS-1:0]      fits_second,
  input  logic [POSITIONS-1:0]      fits_third,
  input  logic [POSITIONS-1:0]      bad,
  input  logic [POSITIONS-1:0][3:0] pad_run,
  output logic [POSITIONS-1:0][4:0] walk_end
);

  logic [POSITIONS-1:0][2:0] size_q;
  logic [POSITIONS-1:0]      fits_second_q;
  logic [POSITIONS-1:0]      fits_third_q;
  logic [POSITIONS-1:0]      bad_q;
  logic [POSITIONS-1:0][3:0] pad_run_q;

  always_ff @(posedge clk) begin
    size_q        <= size;
    fits_second_q <= fits_second;
    fits_third_q  <= fits_third;
    bad_q         <= bad;
    pad_run_q     <= pad_run;
  end

  // Pick the entry a given distance ahead of position i, at most 8, 13 or 16 bytes for the second
  // header, the third header and the PAD run. The distance selects among constant positions, so
  // that no adder or modulo sits in front of the lookup.
  function automatic logic [5:0] ahead(input logic [POSITIONS-1:0][5:0] entry, input int i,
                                       input logic [4:0] distance, input int most);
    logic [5:0] value;
    value = '0;
    for (int d = 1; d <= most; d++)
      if (distance == 5'(d)) value = entry[(i + d) % POSITIONS];
    return value;
  endfunction

  logic [POSITIONS-1:0][5:0] entry;
  always_comb
    for (int i = 0; i < POSITIONS; i++)
      entry[i] = {fits_second_q[i], fits_third_q[i], 1'b0, size_q[i]};

  // stage 1: one and two packets from every position
  logic [POSITIONS-1:0][4:0] two_q;
  logic [POSITIONS-1:0]      second_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < POSITIONS; i++) begin
      logic [4:0] one;
      logic [5:0] next;
      one         = bad_q[i] ? 5'd1 : 5'(size_q[i]) + 5'd1;
      next        = ahead(entry, i, one, 8);
      second_q[i] <= !bad_q[i] && next[5];
      two_q[i]    <= !bad_q[i] && next[5] ? one + 5'(next[2:0]) + 5'd1 : one;
    end
  end

  // stage 2: the third packet
  logic [POSITIONS-1:0][4:0] three_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < POSITIONS; i++) begin
      logic [5:0] next;
      next       = ahead(entry, i, two_q[i], 13);
      three_q[i] <= second_q[i] && next[4] ? two_q[i] + 5'(next[2:0]) + 5'd1 : two_q[i];
    end
  end

  // stage 3: skip the PAD run after the last packet
  logic [POSITIONS-1:0][5:0] pad_entry;
  always_comb
    for (int i = 0; i < POSITIONS; i++)
      pad_entry[i] = {2'b00, pad_run_q[i]};

  always_ff @(posedge clk)
    for (int i = 0; i < POSITIONS; i++)
      walk_end[i] <= three_q[i] + 5'(ahead(pad_entry, i, three_q[i], 16));

endmodule
