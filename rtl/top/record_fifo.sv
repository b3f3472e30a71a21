// Record FIFO, decode_clk to sdram_clk
module record_fifo
  import eltanin_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        in_valid,
  input  logic [63:0] in_record,
  input  logic [7:0]  in_parity,
  output logic        in_ready,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        out_valid,
  output logic [63:0] out_record,
  output logic [7:0]  out_parity,
  input  logic        out_ready,

  output logic        corrected,
  output logic        uncorrectable,
  output logic        vote_mismatch
);

  localparam int AHEAD = 4;

  logic [2:0]  wr_ready;
  logic [2:0]  wr_clear;
  logic [2:0]  rd_en;
  logic [2:0]  rd_valid;
  logic [2:0]  rd_clear;
  logic [71:0] rd_data;
  logic        wr_mismatch;
  logic        rd_mismatch;

  // check the parity on the way in, mark a failing record and encode it
  // The check bits are encoded from the record as it came and then corrected
  // for the mark, which keeps the parity check beside the encoder.
  localparam logic [7:0] MARK_COLUMN = secded_column(56);

  logic        in_bad;
  logic [63:0] in_marked;
  logic [7:0]  in_check;

  assign in_bad    = byte_parity64(in_record) != in_parity;
  assign in_marked = {in_record[63:57], in_record[56] | in_bad, in_record[55:0]};
  assign in_check  = secded_encode(in_record) ^ ((in_bad && !in_record[56]) ? MARK_COLUMN : 8'h00);

  async_fifo #(.WIDTH(72), .DEPTH(512)) fifo (
    .wr_clk           (wr_clk),
    .wr_rst           (wr_rst),
    .wr_en            ({3{in_valid}}),
    .wr_data          ({in_check, in_marked}),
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

  // triplicated read control
  // Words pass the FIFO's read register, a raw register, a read-ahead queue,
  // the head register, the syndrome register and the output register. A read
  // is issued while the queue has room for every word still on its way, which
  // sustains one record per cycle without the output's ready in the FIFO's
  // read enable.
  typedef struct packed {
    logic [AHEAD-1:0] filled;       // read-ahead words queued, as a thermometer
    logic [1:0]       head;         // queue slot of the oldest word
    logic       fetch;              // the FIFO's read data holds a word
    logic       raw;                // the raw register holds a word
    logic       front;              // the head register holds a word
    logic       checked;            // the syndrome register holds a word
    logic       full;               // the output register holds a record
    logic       room_after_read;    // room for a read, if the last cycle read
    logic       room_after_idle;    // room for a read, if it did not
  } read_t;

  localparam int READ_BITS = $bits(read_t);

  logic [READ_BITS-1:0] read_q [3];
  logic [READ_BITS-1:0] read_voted [3];
  logic [2:0]           read_mismatch;
  /* verilator lint_off UNUSEDSIGNAL */
  read_t                read;
  /* verilator lint_on UNUSEDSIGNAL */

  // The datapath reads copy 0 through a kept instance, so that synthesis
  // cannot route the copy's next state through the datapath's strobes.
  sdram_copy_inputs #(.WIDTH(READ_BITS)) datapath_view (
    .shared (read_voted[0]),
    .own    (read)
  );

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    read_t voted_copy;
    read_t next_copy;
    logic  output_load;
    logic  check_load;
    logic  front_load;

    assign voted_copy  = read_voted[k];
    // each load written out flat, so that none waits for the one after it
    assign output_load = voted_copy.checked && (!voted_copy.full || out_ready);
    assign check_load  = voted_copy.front && (!voted_copy.checked || !voted_copy.full || out_ready);
    assign front_load  = voted_copy.filled[0] &&
                         (!voted_copy.front || !voted_copy.checked || !voted_copy.full || out_ready);
    assign rd_en[k]    = rd_valid[k] && (voted_copy.fetch ? voted_copy.room_after_read : voted_copy.room_after_idle);

    // The queue fill is a thermometer code, so that the queue's controls are
    // a gate or two from the flip-flops.
    logic [AHEAD-1:0] filled_next;

    always_comb begin
      if (voted_copy.raw && !front_load)      filled_next = {voted_copy.filled[AHEAD-2:0], 1'b1};
      else if (front_load && !voted_copy.raw) filled_next = {1'b0, voted_copy.filled[AHEAD-1:1]};
      else                                    filled_next = voted_copy.filled;
    end

    always_comb begin
      next_copy.filled  = filled_next;
      next_copy.head    = voted_copy.head + 2'(front_load);
      next_copy.fetch   = rd_en[k];
      next_copy.raw     = voted_copy.fetch;
      next_copy.front   = front_load || (voted_copy.front && !check_load);
      next_copy.checked = check_load || (voted_copy.checked && !output_load);
      next_copy.full    = output_load || (voted_copy.full && !out_ready);

      // room for the next cycle's read, for either outcome of this cycle's
      // The read enable is then a gate on flags, with no queue arithmetic.
      next_copy.room_after_read = !filled_next[AHEAD - 2 - 32'(voted_copy.fetch)];
      next_copy.room_after_idle = !filled_next[AHEAD - 1 - 32'(voted_copy.fetch)];

      // drop every word on its way while the FIFO is cleared with its other side
      if (rd_clear[k]) next_copy = '0;
    end

    tmr_reg #(.WIDTH(READ_BITS), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (rd_clk),
      .rst      (rd_rst),
      .copy_a   (read_q[(k + 1) % 3]),
      .copy_b   (read_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (next_copy),
      .q        (read_q[k]),
      .voted    (read_voted[k]),
      .mismatch (read_mismatch[k])
    );
  end

  // strobes of the datapath, from copy 0
  // Each register loads whenever its word may be replaced, including while
  // it is empty, so that its enable is a gate from the flip-flops. The
  // control bits say which registers hold words.
  logic             pop;
  logic             output_open;
  logic             check_open;
  logic             front_open;

  assign pop         = read.full && out_ready;
  assign output_open = !read.full || out_ready;
  assign check_open  = !read.checked || !read.full || out_ready;
  assign front_open  = !read.front || !read.checked || !read.full || out_ready;

  // the raw word lands in the slot after the last word queued
  logic [1:0] tail;
  always_comb begin
    tail = read.head;
    for (int i = 0; i < AHEAD; i++) tail = tail + 2'(read.filled[i]);
  end

  // register the FIFO's read data as it leaves the RAM
  logic [71:0] raw_word;

  always_ff @(posedge rd_clk) raw_word <= rd_data;

  // queue the words still encoded, so SECDED covers them
  // The queue is distributed RAM written at the tail and read at the head,
  // which needs neither flip-flops nor a shift multiplexer for its words.
  (* ram_style = "distributed" *)
  logic [71:0] ahead_ram [AHEAD];
  logic [71:0] front_word;

  always_ff @(posedge rd_clk) if (read.raw) ahead_ram[tail] <= raw_word;

  // register the head word, so that the syndrome starts from flip-flops
  always_ff @(posedge rd_clk) if (front_open) front_word <= ahead_ram[read.head];

  // take the syndrome, with byte parity of the data and the word's overall parity
  // The overall parity of a word equals the parity of its syndrome, because
  // every column of the code has odd weight. An upset in this register then
  // shows as a parity failure and marks the record.
  logic [63:0] check_data;
  logic [7:0]  check_syndrome;
  logic [7:0]  check_parity;
  logic        check_overall;

  always_ff @(posedge rd_clk) begin
    if (check_open) begin
      check_data     <= front_word[63:0];
      check_syndrome <= secded_syndrome(front_word);
      check_parity   <= byte_parity64(front_word[63:0]);
      check_overall  <= ^front_word;
    end
  end

  // correct into the output register, mark what cannot be corrected
  // The parity failure is held in a flag of its own and marks the record on
  // its way out, which keeps the parity compare off the correction's path.
  // The record's parity is that of the word as read, with the byte of a
  // corrected bit and the byte of the mark changed, so the capture unit's
  // check covers the output register.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0] decoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  status;
  logic        damaged;
  logic        unmarked_loss;
  logic [7:0]  flipped;
  logic [63:0] record_q;
  logic [7:0]  parity_q;
  logic [1:0]  status_q;
  logic        damaged_q;

  assign decoded       = secded_correct(check_data, check_syndrome);
  assign status        = syndrome_status(check_syndrome);
  assign damaged       = byte_parity64(check_data) != check_parity || ^check_syndrome != check_overall;
  assign unmarked_loss = status == ECC_UNCORRECTABLE && !check_data[56];

  always_comb
    for (int b = 0; b < 8; b++) begin
      flipped[b] = 1'b0;
      for (int i = 8 * b; i < 8 * b + 8; i++) flipped[b] = flipped[b] | (check_syndrome == secded_column(i));
    end

  always_ff @(posedge rd_clk) begin
    if (output_open) begin
      record_q  <= {decoded[63:57], decoded[56] | (status == ECC_UNCORRECTABLE), decoded[55:0]};
      parity_q  <= check_parity ^ flipped ^ {unmarked_loss, 7'd0};
      status_q  <= status;
      damaged_q <= damaged;
    end
  end

  assign out_valid  = read.full;
  assign out_record = {record_q[63:57], record_q[56] | damaged_q, record_q[55:0]};
  assign out_parity = {parity_q[7] ^ (damaged_q && !record_q[56]), parity_q[6:0]};

  assign corrected     = pop && status_q == ECC_CORRECTED && !damaged_q;
  assign uncorrectable = pop && (status_q == ECC_UNCORRECTABLE || damaged_q);
  assign vote_mismatch = wr_mismatch | rd_mismatch | (|read_mismatch);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_clear;
  assign unused_clear = ^wr_clear;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
