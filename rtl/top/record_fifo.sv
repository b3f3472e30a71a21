// Record FIFO, decode_clk to sdram_clk
module record_fifo
  import eltanin_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        in_valid,
  input  logic [63:0] in_record,
  output logic        in_ready,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        out_valid,
  output logic [63:0] out_record,
  input  logic        out_ready,

  output logic        corrected,
  output logic        uncorrectable,
  output logic        vote_mismatch
);

  logic [2:0]  wr_ready;
  logic [2:0]  wr_clear;
  logic [2:0]  rd_en;
  logic [2:0]  rd_valid;
  logic [2:0]  rd_clear;
  logic [71:0] rd_data;
  logic        wr_mismatch;
  logic        rd_mismatch;

  // encode on the way in
  async_fifo #(.WIDTH(72), .DEPTH(512)) fifo (
    .wr_clk           (wr_clk),
    .wr_rst           (wr_rst),
    .wr_en            ({3{in_valid}}),
    .wr_data          ({secded_encode(in_record), in_record}),
    .wr_ready         (wr_ready),
    .wr_clear         (wr_clear),
    .rd_clk           (rd_clk),
    .rd_rst           (rd_rst),
    .rd_hold          (1'b0),
    .rd_en            (rd_en),
    .rd_data          (rd_data),
    .rd_valid         (rd_valid),
    .rd_clear         (rd_clear),
    .wr_vote_mismatch (wr_mismatch),
    .rd_vote_mismatch (rd_mismatch)
  );

  assign in_ready = vote1(wr_ready[0], wr_ready[1], wr_ready[2]);

  // Read-ahead: the FIFO's read data arrives a cycle after the read, so two
  // stored words are kept here to sustain one record per cycle. A word leaving
  // in this cycle frees its slot for the read issued now. The words stay
  // encoded until they leave, so SECDED covers these registers too.
  typedef struct packed {
    logic [1:0] count;
    logic       pending;
  } ahead_t;

  ahead_t      ahead_next;
  ahead_t      ahead;
  logic        ahead_mismatch;
  logic [71:0] slot [2];
  logic        push;
  logic        pop;
  logic [65:0] decoded;

  assign push = ahead.pending;
  assign pop  = out_valid && out_ready;

  for (genvar k = 0; k < 3; k++) begin : gen_read
    assign rd_en[k] = rd_valid[k] && (3'(ahead.count) + 3'(ahead.pending) < 3'd2 + 3'(pop));
  end

  always_comb begin
    ahead_next         = ahead;
    ahead_next.pending = vote1(rd_en[0], rd_en[1], rd_en[2]);
    case ({push, pop})
      2'b10:   ahead_next.count = ahead.count + 2'd1;
      2'b01:   ahead_next.count = ahead.count - 2'd1;
      default: ahead_next.count = ahead.count;
    endcase
  end

  tmr_field #(.WIDTH($bits(ahead_t))) ahead_state (
    .clk      (rd_clk),
    .rst      (rd_rst),
    .next     (ahead_next),
    .value    (ahead),
    .mismatch (ahead_mismatch)
  );

  // shift the read-ahead words
  always_ff @(posedge rd_clk) begin
    if (pop) slot[0] <= slot[1];
    if (push) begin
      if (ahead.count == 2'd0 || (ahead.count == 2'd1 && pop)) slot[0] <= rd_data;
      else                                                   slot[1] <= rd_data;
    end
  end

  // correct on the way out, mark what cannot be corrected
  assign decoded    = secded_decode(slot[0]);
  assign out_valid  = ahead.count != 2'd0;
  assign out_record = {decoded[63:57], decoded[56] | (decoded[65:64] == ECC_UNCORRECTABLE), decoded[55:0]};

  assign corrected     = pop && decoded[65:64] == ECC_CORRECTED;
  assign uncorrectable = pop && decoded[65:64] == ECC_UNCORRECTABLE;
  assign vote_mismatch = wr_mismatch | rd_mismatch | ahead_mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_clear;
  assign unused_clear = ^{wr_clear, rd_clear};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
