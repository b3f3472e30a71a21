// Frame FIFO read and deformatter
module deformatter
  import eltanin_pkg::*;
#(
  parameter int CORES = 8
) (
  input  logic                       decode_clk,
  input  logic                       decode_rst,

  // frame FIFO read port
  input  logic [143:0]               fifo_data,
  input  logic [2:0]                 fifo_valid,
  input  logic [2:0]                 fifo_clear,
  output logic [2:0]                 fifo_read,

  // clock-loss monitor per copy
  input  logic [2:0]                 lost,

  // parsers
  output logic [CORES-1:0][2:0]      in_valid_tmr,
  output logic [CORES-1:0][63:0]     in_bytes,
  output logic [CORES-1:0][7:0]      in_parity,
  output logic [CORES-1:0][2:0][3:0] in_count_tmr,
  input  logic [CORES-1:0]           in_ready,
  output logic [CORES-1:0][2:0]      close_req_tmr,
  output logic [CORES-1:0][3:0]      close_cause,
  input  logic [CORES-1:0]           close_ack,

  // status
  output logic [15:0]                ecc_corrected,
  output logic [15:0]                ecc_uncorrectable,
  output logic                       vote_mismatch
);

  // bits to flip in one slice for a syndrome
  function automatic logic [63:0] flips(input logic [7:0] syndrome);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) result[i] = syndrome == secded_column(i);
    return result;
  endfunction

  // syndromes of a single flipped bit: a data column or one check bit
  function automatic logic [255:0] single_table();
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) result[secded_column(i)] = 1'b1;
    for (int i = 0; i < 8; i++) result[1 << i] = 1'b1;
    return result;
  endfunction

  localparam logic [255:0] SINGLE = single_table();

  // The syndrome is taken a clock after the word leaves the FIFO, so the
  // decode spans three cycles. The raw data then carries byte parity made from
  // the stored bits, and every correction flips the parity of its byte as well.
  // The source ID and the loss mask steer routing and closing, so they are kept
  // in three copies with the syndrome and corrected copy by copy.
  logic [127:0]     raw_data;
  logic [15:0]      raw_parity;
  logic [15:0]      syndrome;
  logic [127:0]     flip;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]     data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]      data_low;
  logic [56:0]      data_high;
  logic [14:0]      word_parity;
  logic [2:0][27:0] steer_q;
  logic [2:0][27:0] steer_voted;
  logic [2:0]       steer_mismatch;

  always_comb begin
    flip      = {flips(syndrome[15:8]), flips(syndrome[7:0])};
    data      = raw_data ^ flip;
    data_low  = data[63:0];
    data_high = data[120:64];
    // a frame poisoned before encoding gets every byte parity inverted
    for (int n = 0; n < 15; n++)
      word_parity[n] = raw_parity[n] ^ |flip[8*n +: 8] ^ data_high[56];
  end

  typedef struct packed {
    logic                  inflight;
    logic                  fetched;
    logic                  raw_valid;
    logic                  decoded_valid;
    logic                  decoded_core;
    logic                  decoded_notice;
    logic [2:0]            decoded_kind;
    logic [CORES-1:0]      decoded_mask;
    logic                  decoded_corrected;
    logic                  count_corrected;
    logic                  count_uncorrectable;
    logic                  held_valid;
    logic                  held_open;
    logic                  held_beat;
    logic [CORES-1:0]      held_select;
    logic                  fill_held;       // a core frame waits for an empty held stage
    logic                  pass_held;       // a core frame waits for the held frame's last beat
    logic                  lost_seen;
    logic                  clear_seen;
    logic [CORES-1:0]      close_pending;
    logic [CORES-1:0][1:0] close_cause;
    logic [15:0]           corrected;
    logic [15:0]           uncorrectable;
  } state_t;

  localparam int W = $bits(state_t);

  // A close cause is one of FRAME_LOSS, CLOCK_LOSS and DECODE_RESET, which
  // differ in their two low bits only, so only those bits are stored.
  if (CAUSE_CLOCK_LOSS[3:2] != CAUSE_FRAME_LOSS[3:2] || CAUSE_DECODE_RESET[3:2] != CAUSE_FRAME_LOSS[3:2])
  begin : gen_cause_check
    $error("deformatter: close causes differ above their two stored bits");
  end

  // every stream is closed with DECODE_RESET when the reset ends
  localparam logic [W-1:0] RESET_STATE = reset_state();

  function automatic state_t reset_state();
    state_t state;
    state               = '0;
    state.clear_seen    = 1'b1;
    state.close_pending = '1;
    state.close_cause   = {CORES{CAUSE_DECODE_RESET[1:0]}};
    return state;
  endfunction

  // only some fields are reported
  /* verilator lint_off UNUSEDSIGNAL */
  state_t            status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][W-1:0] copy_q;
  logic [2:0]        mismatch;
  logic [2:0]        load_fetched;
  logic [2:0]        load_raw;
  logic [2:0]        load_decoded;
  logic [2:0]        load_held;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    state_t           cur;
    state_t           nxt;
    logic             flush;
    logic             clearing;
    logic             deliver;
    logic             held_free;
    logic             decoded_move;
    logic             core_move;
    logic             notice_move;
    logic             decoded_free;
    logic             raw_move;
    logic             fetched_move;
    logic [CORES-1:0] new_close;
    logic [1:0]       new_cause;

    logic [27:0]      steer;
    logic [3:0]       kind;
    logic [CORES-1:0] mask;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]      flip_low;
    logic [63:0]      flip_high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]       single;
    logic [1:0]       wrong;
    logic             word_bad;
    logic             word_corrected;

    tmr_reg #(.WIDTH(W), .RESET_VALUE(RESET_STATE), .REPORT_MISMATCH(k == 0)) copy (
      .clk(decode_clk), .rst(decode_rst),
      .copy_a(copy_q[(k + 1) % 3]), .copy_b(copy_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(copy_q[k]), .voted(cur), .mismatch(mismatch[k]));

    if (k == 0) begin : gen_status
      assign status = cur;
    end

    // correct this copy's source ID and loss mask
    assign steer = steer_voted[k];

    // The word type is worked out from the registered status a cycle later,
    // which keeps the syndrome decode out of the handshake logic.
    always_comb begin
      single         = {SINGLE[steer[15:8]], SINGLE[steer[7:0]]};
      wrong          = {steer[15:8] != 8'h00, steer[7:0] != 8'h00};
      flip_low       = flips(steer[7:0]);
      flip_high      = flips(steer[15:8]);
      kind           = steer[27:24] ^ flip_high[63:60];
      mask           = steer[23:16] ^ flip_low[CORES-1:0];
      word_corrected = |(wrong & single);
      word_bad       = |(wrong & ~single);
    end

    always_comb begin
      nxt          = cur;
      flush        = lost[k] || fifo_clear[k];
      // The stages stop on a clear seen a clock late, because the clear comes
      // from the FIFO state through logic. Whatever moves in that clock is
      // dropped by the flush below.
      clearing     = lost[k] || cur.clear_seen;
      deliver      = cur.held_valid && cur.held_open && !clearing && |(cur.held_select & in_ready);
      held_free    = !cur.held_valid || (deliver && cur.held_beat);
      // A notice waits until the held frame has gone, so that older frames
      // reach their parsers first. It does not follow the last beat in the
      // same cycle, to keep the parser handshake out of the close logic.
      core_move    = cur.decoded_valid && !clearing && cur.decoded_core && held_free;
      notice_move  = cur.decoded_valid && !clearing && !cur.decoded_core && !cur.held_valid;
      decoded_move = core_move || notice_move;
      // the raw word moves only into an empty stage, to keep the FIFO read enable short
      decoded_free = !cur.decoded_valid;
      raw_move     = cur.raw_valid && decoded_free && !clearing;
      new_close    = '0;
      new_cause    = CAUSE_FRAME_LOSS[1:0];

      nxt.lost_seen  = lost[k];
      nxt.clear_seen = fifo_clear[k];

      // Hand the held frame on in two beats once its parser has no close
      // pending. No close can be raised for that parser while the frame is
      // held, so only its acknowledgement opens the way.
      if (deliver) begin
        nxt.held_beat = !cur.held_beat;
        if (cur.held_beat) nxt.held_valid = 1'b0;
      end
      if (|(cur.held_select & close_ack)) nxt.held_open = 1'b1;

      // Count a word a cycle after it has moved on. The count enable is added
      // as the carry in, so the counter needs no hold multiplexer.
      nxt.count_corrected     = decoded_move && !flush && cur.decoded_corrected;
      nxt.count_uncorrectable = notice_move && !flush && !cur.decoded_notice;
      nxt.corrected     = cur.corrected + 16'(cur.count_corrected && cur.corrected != 16'hffff);
      nxt.uncorrectable = cur.uncorrectable + 16'(cur.count_uncorrectable && cur.uncorrectable != 16'hffff);

      // act on the decoded word: hold a core frame, close on a notice or an uncorrectable word
      if (decoded_move) nxt.decoded_valid = 1'b0;
      if (core_move) begin
        nxt.held_valid  = 1'b1;
        nxt.held_open   = !cur.close_pending[cur.decoded_kind] || close_ack[cur.decoded_kind];
        nxt.held_beat   = 1'b0;
        nxt.held_select = CORES'(1) << cur.decoded_kind;
      end
      if (notice_move) new_close = cur.decoded_notice ? cur.decoded_mask : '1;

      // decode the raw word into the next stage
      if (raw_move) begin
        nxt.decoded_valid     = 1'b1;
        nxt.decoded_core      = !word_bad && !kind[3];
        nxt.decoded_notice    = !word_bad && kind == 4'hf;
        nxt.decoded_kind      = kind[2:0];
        nxt.decoded_mask      = mask;
        nxt.decoded_corrected = word_corrected;
      end

      // Ask for a word whenever the fetch register will be free, and let the
      // FIFO gate the request with its own valid flag. The request needs no
      // flush term, because the FIFO is not valid in a clear and drops its
      // read pointer on a clock loss, and the word in flight is dropped below.
      fetched_move    = cur.fetched && (!cur.raw_valid || raw_move) && !clearing;
      fifo_read[k]    = !cur.inflight && (!cur.fetched || !cur.raw_valid || !cur.decoded_valid);
      nxt.inflight    = fifo_read[k] && fifo_valid[k];
      nxt.fetched     = cur.inflight || (cur.fetched && !fetched_move);
      nxt.raw_valid   = fetched_move || (cur.raw_valid && !raw_move);
      // Load the data stages without the flush term. A flush clears their
      // valid flags, so what they take then is never used.
      load_fetched[k] = cur.inflight;
      load_raw[k]     = cur.fetched && (!cur.raw_valid || !cur.decoded_valid);
      load_decoded[k] = cur.raw_valid && !cur.decoded_valid;
      load_held[k]    = cur.fill_held || (cur.pass_held && |(cur.held_select & in_ready));

      // drop what is in flight when the FIFO is cleared or the clock is lost
      if (flush) begin
        nxt.inflight      = 1'b0;
        nxt.fetched       = 1'b0;
        nxt.raw_valid     = 1'b0;
        nxt.decoded_valid = 1'b0;
        nxt.held_valid    = 1'b0;
      end
      if (lost[k] && !cur.lost_seen) begin
        new_close = '1;
        new_cause = CAUSE_CLOCK_LOSS[1:0];
      end else if (fifo_clear[k] && !cur.clear_seen && !lost[k]) begin
        new_close = '1;
      end

      // close requests stay up until the parser acknowledges
      // A clock loss takes over a close that is still waiting, so that the
      // parser writes CLOCK_LOSS unless it has already taken the close.
      for (int p = 0; p < CORES; p++) begin
        if (cur.close_pending[p]) begin
          if (close_ack[p]) nxt.close_pending[p] = 1'b0;
          else if (new_close[p] && new_cause == CAUSE_CLOCK_LOSS[1:0]) nxt.close_cause[p] = new_cause;
        end else if (new_close[p]) begin
          nxt.close_pending[p] = 1'b1;
          nxt.close_cause[p]   = new_cause;
        end
      end

      // Decide the held stage's load a clock ahead, but for the parser's
      // ready. The load enables every held byte, and worked out from the
      // state in the same clock it passed seven LUTs after the votes.
      nxt.fill_held = nxt.decoded_valid && nxt.decoded_core && !nxt.held_valid;
      nxt.pass_held = nxt.decoded_valid && nxt.decoded_core && nxt.held_beat && nxt.held_open;
    end

    for (genvar p = 0; p < CORES; p++) begin : gen_valid
      assign in_valid_tmr[p][k] = cur.held_valid && !flush && cur.held_select[p] && !cur.close_pending[p];
      assign in_count_tmr[p][k] = cur.held_beat ? 4'd7 : 4'd8;
      assign close_req_tmr[p][k] = cur.close_pending[p];
    end

`ifndef SYNTHESIS
    // check the open flag against the close request it stands for
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge decode_clk) begin
      if (!decode_rst && cur.held_valid && cur.held_open == |(cur.held_select & cur.close_pending))
        $error("deformatter: copy %0d held frame open flag differs from its close request", k);
      if (!decode_rst && (cur.fill_held != (cur.decoded_valid && cur.decoded_core && !cur.held_valid) ||
                          cur.pass_held != (cur.decoded_valid && cur.decoded_core && cur.held_beat && cur.held_open)))
        $error("deformatter: copy %0d held stage load flags differ from the state", k);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif
  end

  function automatic logic majority(input logic a, input logic b, input logic c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Take the stored word straight from the block RAM, whose output has no
  // register of its own and leaves too little of the clock for the syndrome.
  // The word is still in its SECDED code here.
  logic [143:0] fetched_word;

  always_ff @(posedge decode_clk or posedge decode_rst) begin
    if (decode_rst)
      fetched_word <= '0;
    else if (majority(load_fetched[0], load_fetched[1], load_fetched[2]))
      fetched_word <= fifo_data;
  end

  // raw data with parity of the stored bits
  always_ff @(posedge decode_clk or posedge decode_rst) begin
    if (decode_rst) begin
      raw_data   <= '0;
      raw_parity <= '0;
    end else if (majority(load_raw[0], load_raw[1], load_raw[2])) begin
      raw_data   <= {fetched_word[135:72], fetched_word[63:0]};
      raw_parity <= {byte_parity64(fetched_word[135:72]), byte_parity64(fetched_word[63:0])};
    end
  end

  // Syndrome, source ID and loss mask in three copies. Each copy forms its
  // own syndrome in a kept instance, because synthesis would merge three
  // identical trees into one that feeds every copy.
  for (genvar k = 0; k < 3; k++) begin : gen_steer_copy
    logic [27:0] steer_next;

    frame_steer steer (.word(fetched_word), .fields(steer_next));

    tmr_reg #(.WIDTH(28), .USE_LOAD(1'b1), .REPORT_MISMATCH(k == 0)) copy (
      .clk(decode_clk), .rst(decode_rst),
      .copy_a(steer_q[(k + 1) % 3]), .copy_b(steer_q[(k + 2) % 3]),
      .load(load_raw[k]), .next(steer_next), .q(steer_q[k]), .voted(steer_voted[k]),
      .mismatch(steer_mismatch[k]));
  end

  assign syndrome = steer_voted[0][15:0];

  // corrected bytes 1..15 with byte parity, then the frame being handed on
  logic [119:0] decoded_bytes;
  logic [14:0]  decoded_parity;
  logic [119:0] held_bytes;
  logic [14:0]  held_parity;

  always_ff @(posedge decode_clk or posedge decode_rst) begin
    if (decode_rst) begin
      decoded_bytes  <= '0;
      decoded_parity <= '0;
      held_bytes     <= '0;
      held_parity    <= '0;
    end else begin
      if (majority(load_decoded[0], load_decoded[1], load_decoded[2])) begin
        decoded_bytes  <= {data_high[55:0], data_low};
        decoded_parity <= word_parity;
      end
      if (majority(load_held[0], load_held[1], load_held[2])) begin
        held_bytes  <= decoded_bytes;
        held_parity <= decoded_parity;
      end
    end
  end

  logic [63:0] beat_bytes;
  logic [7:0]  beat_parity;

  always_comb begin
    if (status.held_beat) begin
      beat_bytes  = {8'h00, held_bytes[119:64]};
      beat_parity = {1'b0, held_parity[14:8]};
    end else begin
      beat_bytes  = held_bytes[63:0];
      beat_parity = held_parity[7:0];
    end
  end

  for (genvar p = 0; p < CORES; p++) begin : gen_parser
    assign in_bytes[p]    = beat_bytes;
    assign in_parity[p]   = beat_parity;
    assign close_cause[p] = {CAUSE_FRAME_LOSS[3:2], status.close_cause[p]};
  end

  assign ecc_corrected     = status.corrected;
  assign ecc_uncorrectable = status.uncorrectable;
  assign vote_mismatch     = |mismatch | |steer_mismatch;

endmodule
