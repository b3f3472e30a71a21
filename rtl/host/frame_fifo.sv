// Receive frame FIFO
module frame_fifo
  import host_pkg::*;
#(
  parameter int DEPTH = 2048
) (
  // write side
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_open,
  input  logic        wr_en,
  input  logic [7:0]  wr_data,
  input  logic [4:0]  wr_check,
  input  logic        wr_commit,
  input  logic [15:0] wr_length,
  output logic        wr_ready,

  // read side, first word fall-through
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_pop,
  output logic [2:0]  rd_valid,
  output logic [7:0]  rd_data,
  output logic        rd_damaged,

  output logic        wr_vote_mismatch,
  output logic        rd_vote_mismatch
);

  localparam int AW    = $clog2(DEPTH);
  localparam int PW    = AW + 1;
  localparam int THIRD = PW / 3;

  // A frame is written after two reserved bytes. A commit fills them with the
  // frame length and only then publishes the write pointer, so the reader
  // sees whole frames, each led by its length.

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // phases, one hot: each name is the index of its bit
  localparam int PHASE_DATA    = 0;
  localparam int PHASE_HIGH    = 1;
  localparam int PHASE_LOW     = 2;
  localparam int PHASE_PUBLISH = 3;

  typedef struct packed {
    logic [3:0]    phase;
    logic          room;
    logic [PW-1:0] tentative;
    logic [PW-1:0] restart;
    logic [PW-1:0] committed;
    logic [PW-1:0] gray;
  } write_t;

  typedef struct packed {
    logic [PW-1:0] pointer;
    logic [PW-1:0] gray;
    logic          valid;
  } read_t;

  localparam int WW = $bits(write_t);
  localparam int RW = $bits(read_t);

  // the first frame's data starts after its two reserved bytes
  localparam logic [WW-1:0] WRITE_RESET = (WW'(1) << (WW - 4)) | (WW'(2) << (2 * PW));

  logic [2:0][WW-1:0] wr_q;
  logic [2:0][RW-1:0] rd_q;
  logic [2:0][PW-1:0] wr_gray;
  logic [2:0][PW-1:0] rd_gray;
  logic [2:0][PW-1:0] wr_gray_seen;
  logic [2:0][PW-1:0] rd_gray_seen;
  logic [2:0]         wr_mismatch;
  logic [2:0]         rd_mismatch;
  logic [2:0]         copy_ready;
  logic [2:0]         copy_valid;
  logic [2:0][AW-1:0] copy_write_address;
  logic [2:0][AW-1:0] copy_committed;
  logic [2:0][AW-1:0] copy_read_address;

  // synchronize every copy of each side's Gray pointer
  for (genvar k = 0; k < 3; k++) begin : gen_sync
    sync_bits #(.WIDTH(PW)) to_read (
      .clk(rd_clk), .rst(rd_rst), .d(wr_gray[k]), .q(wr_gray_seen[k]));
    sync_bits #(.WIDTH(PW)) to_write (
      .clk(wr_clk), .rst(wr_rst), .d(rd_gray[k]), .q(rd_gray_seen[k]));
  end

  // write side
  for (genvar k = 0; k < 3; k++) begin : gen_wr_copy
    write_t        cur;
    write_t        nxt;
    logic [PW-1:0] read_gray;
    logic [PW-1:0] read_gray_held;
    logic [PW-1:0] read_top;
    logic [PW-1:0] read_middle;
    logic [PW-1:0] read_seen;
    logic [PW-1:0] read_limit;
    logic [PW-1:0] used_ahead;

    tmr_reg #(.WIDTH(WW), .RESET_VALUE(WRITE_RESET), .REPORT_MISMATCH(k == 0)) copy (
      .clk(wr_clk), .rst(wr_rst),
      .copy_a(wr_q[(k + 1) % 3]), .copy_b(wr_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(wr_q[k]), .voted(cur), .mismatch(wr_mismatch[k]));

    tmr_vote #(.WIDTH(PW)) seen_vote (
      .a(rd_gray_seen[0]), .b(rd_gray_seen[1]), .c(rd_gray_seen[2]), .voted(read_gray));

    // Convert the reader's Gray pointer to binary over three registered
    // stages, the top third first, then take off the two words in hand. The
    // reader's pointer is seen five cycles late, which only leaves the room
    // estimate low.
    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst) begin
        read_gray_held <= '0;
        read_top       <= '0;
        read_middle    <= '0;
        read_seen      <= '0;
        read_limit     <= ~PW'(1);
      end else begin
        read_gray_held <= read_gray;
        for (int i = 0; i < PW; i++)
          read_top[i] <= i >= 2 * THIRD ? ^(read_gray_held >> i) : read_gray_held[i];
        for (int i = 0; i < PW; i++)
          read_middle[i] <= i >= THIRD && i < 2 * THIRD ? read_top[2 * THIRD] ^ (^(read_top[2*THIRD-1:0] >> i))
                                                        : read_top[i];
        for (int i = 0; i < PW; i++)
          read_seen[i] <= i < THIRD ? read_middle[THIRD] ^ (^(read_middle[THIRD-1:0] >> i)) : read_middle[i];
        read_limit <= read_seen - PW'(2);
      end
    end

    // Space is judged from the registered reader pointer, with two words in
    // hand for the writes already decided by then. The words used plus two
    // stay below 2 DEPTH, so their top bit alone tells DEPTH - 2 words or
    // more, and no logic follows the subtraction.
    assign used_ahead    = cur.tentative - read_limit;
    assign copy_ready[k] = cur.phase[PHASE_DATA] && cur.room;
    assign wr_gray[k]    = cur.gray;

    // The receive MAC writes only after it saw ready, and it opens and
    // writes only in the data phase, at least four cycles after a commit.
    // The pointer therefore takes every write and open without looking at
    // the phase or the room, so the write enable goes straight into the
    // carry chain and a single LUT follows it.
    assign copy_write_address[k] = cur.tentative[AW-1:0];
    assign copy_committed[k]     = cur.committed[AW-1:0];

    always_comb begin
      nxt           = cur;
      nxt.room      = !used_ahead[AW];
      nxt.tentative = wr_open ? cur.restart : cur.tentative + PW'(wr_en);
      // The length bytes are written in HIGH and LOW, and the frame is
      // published a cycle after the last write, which is registered.
      nxt.phase[PHASE_DATA]    = (cur.phase[PHASE_DATA] && !wr_commit) || cur.phase[PHASE_PUBLISH];
      nxt.phase[PHASE_HIGH]    = cur.phase[PHASE_DATA] && wr_commit;
      nxt.phase[PHASE_LOW]     = cur.phase[PHASE_HIGH];
      nxt.phase[PHASE_PUBLISH] = cur.phase[PHASE_LOW];
      if (cur.phase[PHASE_PUBLISH]) begin
        nxt.committed = cur.tentative;
        nxt.restart   = cur.tentative + PW'(2);
        nxt.gray      = to_gray(cur.tentative);
      end
    end
  end

  // read side
  for (genvar k = 0; k < 3; k++) begin : gen_rd_copy
    read_t         cur;
    read_t         nxt;
    logic [PW-1:0] write_gray;

    tmr_reg #(.WIDTH(RW), .REPORT_MISMATCH(k == 0)) copy (
      .clk(rd_clk), .rst(rd_rst),
      .copy_a(rd_q[(k + 1) % 3]), .copy_b(rd_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(rd_q[k]), .voted(cur), .mismatch(rd_mismatch[k]));

    tmr_vote #(.WIDTH(PW)) seen_vote (
      .a(wr_gray_seen[0]), .b(wr_gray_seen[1]), .c(wr_gray_seen[2]), .voted(write_gray));

    // Valid is registered, so it stays up for a cycle after the last pop
    // of the last frame. The engine pops only inside a frame and looks for
    // the next one a cycle later. Each engine copy takes the valid flip-flop
    // of its own copy here, ahead of the vote. The engine only waits on it
    // in its next state, so an upset in it is corrected in both units.
    /* verilator lint_off UNUSEDSIGNAL */
    read_t own;
    /* verilator lint_on UNUSEDSIGNAL */
    assign own           = rd_q[k];
    assign copy_valid[k] = own.valid;
    assign rd_gray[k]    = cur.gray;

    always_comb begin
      nxt       = cur;
      nxt.valid = cur.gray != write_gray;
      if (rd_pop && cur.valid) begin
        nxt.pointer = cur.pointer + 1'b1;
        nxt.gray    = to_gray(cur.pointer + 1'b1);
      end
      copy_read_address[k] = cur.pointer[AW-1:0];
    end
  end

  // Storage. The block RAM reads the word at the pointer, and a fabric
  // register presents it two cycles after its pop. Writes are registered.
  logic [12:0] memory [DEPTH];
  logic [12:0] read_word;
  logic [12:0] popped_word;
  logic [8:0]  decoded;

  // The length bytes fill the two places held back at the frame's start,
  // in the two cycles after the commit. Their words are formed at the
  // commit, and the two cycles are told by registered commit flags, which
  // the MAC's order keeps in step with the copies' phases.
  logic          write_enable;
  logic          write_high;
  logic          write_low;
  logic [AW-1:0] write_address;
  logic [12:0]   write_word;
  logic [12:0]   length_high;
  logic [12:0]   length_low;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      write_enable <= 1'b0;
      write_high   <= 1'b0;
      write_low    <= 1'b0;
    end else begin
      write_enable <= wr_en || write_high || write_low;
      write_high   <= wr_commit;
      write_low    <= write_high;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_commit) begin
      length_high <= {byte_check(wr_length[15:8]), wr_length[15:8]};
      length_low  <= {byte_check(wr_length[7:0]), wr_length[7:0]};
    end
    if (write_high)     write_address <= copy_committed[0];
    else if (write_low) write_address <= write_address + 1'b1;
    else                write_address <= copy_write_address[0];
    if (write_high)     write_word <= length_high;
    else if (write_low) write_word <= length_low;
    else                write_word <= {wr_check, wr_data};
    if (write_enable) memory[write_address] <= write_word;
  end

  always_ff @(posedge rd_clk) begin
    read_word   <= memory[copy_read_address[0]];
    popped_word <= read_word;
  end

  assign decoded    = byte_decode(popped_word);
  assign rd_data    = decoded[7:0];
  assign rd_damaged = decoded[8];
  assign rd_valid   = copy_valid;
  assign wr_ready   = copy_ready[0];

  assign wr_vote_mismatch = |wr_mismatch;
  assign rd_vote_mismatch = |rd_mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_copies;
  assign unused_copies = ^{copy_ready[2:1], copy_write_address[2:1], copy_committed[2:1],
                           copy_read_address[2:1]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
