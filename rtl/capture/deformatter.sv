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
  output logic [CORES-1:0][3:0]      in_count,
  input  logic [CORES-1:0]           in_ready,
  output logic [CORES-1:0]           close_req,
  output logic [CORES-1:0][3:0]      close_cause,
  input  logic [CORES-1:0]           close_ack,

  // status
  output logic [15:0]                ecc_corrected,
  output logic [15:0]                ecc_uncorrectable,
  output logic                       vote_mismatch
);

  localparam logic [1:0] WORD_CORE   = 2'd0;
  localparam logic [1:0] WORD_NOTICE = 2'd1;
  localparam logic [1:0] WORD_BAD    = 2'd2;

  // bits to flip in one slice for a syndrome
  function automatic logic [63:0] flips(input logic [7:0] syndrome);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) result[i] = syndrome == secded_column(i);
    return result;
  endfunction

  // status of one slice: a data column or a single check bit is correctable
  function automatic logic [1:0] slice_status(input logic [7:0] syndrome);
    if (syndrome == 8'h00)                              return ECC_OK;
    else if (flips(syndrome) != '0 || $countones(syndrome) == 1) return ECC_CORRECTED;
    else                                                return ECC_UNCORRECTABLE;
  endfunction

  // The syndrome is taken when the word leaves the FIFO, so the decode spans
  // two cycles. The raw data then carries byte parity made from the stored
  // bits, and every correction flips the parity of its byte as well. The
  // source ID and the loss mask steer routing and closing, so they are kept in
  // three copies with the syndrome and corrected copy by copy.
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
  logic [27:0]      steer_next;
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
    logic                  raw_valid;
    logic                  decoded_valid;
    logic [1:0]            decoded_type;
    logic [2:0]            decoded_core;
    logic [CORES-1:0]      decoded_mask;
    logic                  decoded_corrected;
    logic                  held_valid;
    logic                  held_beat;
    logic [2:0]            held_core;
    logic                  lost_seen;
    logic                  clear_seen;
    logic [CORES-1:0]      close_pending;
    logic [CORES-1:0][3:0] close_cause;
    logic [15:0]           corrected;
    logic [15:0]           uncorrectable;
  } state_t;

  localparam int W = $bits(state_t);

  // every stream is closed with DECODE_RESET when the reset ends
  localparam logic [W-1:0] RESET_STATE = reset_state();

  function automatic state_t reset_state();
    state_t state;
    state               = '0;
    state.clear_seen    = 1'b1;
    state.close_pending = '1;
    state.close_cause   = {CORES{CAUSE_DECODE_RESET}};
    return state;
  endfunction

  // only some fields are reported
  /* verilator lint_off UNUSEDSIGNAL */
  state_t            status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][W-1:0] copy_q;
  logic [2:0]        mismatch;
  logic [2:0]        load_raw;
  logic [2:0]        load_decoded;
  logic [2:0]        load_held;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    state_t           cur;
    state_t           nxt;
    logic             flush;
    logic             deliver;
    logic             held_free;
    logic             decoded_move;
    logic             decoded_free;
    logic             raw_move;
    logic [CORES-1:0] new_close;
    logic [3:0]       new_cause;

    logic [27:0]      steer;
    logic [3:0]       kind;
    logic [CORES-1:0] mask;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]      flip_low;
    logic [63:0]      flip_high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]       status_low;
    logic [1:0]       status_high;
    logic [1:0]       word_type;
    logic             word_corrected;

    tmr_reg #(.WIDTH(W), .RESET_VALUE(RESET_STATE)) copy (
      .clk(decode_clk), .rst(decode_rst),
      .copy_a(copy_q[(k + 1) % 3]), .copy_b(copy_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(copy_q[k]), .voted(cur), .mismatch(mismatch[k]));

    if (k == 0) begin : gen_status
      assign status = cur;
    end

    // correct this copy's source ID and loss mask
    assign steer = steer_voted[k];

    always_comb begin
      status_low     = slice_status(steer[7:0]);
      status_high    = slice_status(steer[15:8]);
      flip_low       = flips(steer[7:0]);
      flip_high      = flips(steer[15:8]);
      kind           = steer[27:24] ^ flip_high[63:60];
      mask           = steer[23:16] ^ flip_low[CORES-1:0];
      word_corrected = status_low == ECC_CORRECTED || status_high == ECC_CORRECTED;
      if (status_low == ECC_UNCORRECTABLE || status_high == ECC_UNCORRECTABLE)
        word_type = WORD_BAD;
      else if (kind == 4'hf)
        word_type = WORD_NOTICE;
      else if (kind[3])
        word_type = WORD_BAD;
      else
        word_type = WORD_CORE;
    end

    always_comb begin
      nxt          = cur;
      flush        = lost[k] || fifo_clear[k];
      deliver      = cur.held_valid && !flush && !cur.close_pending[cur.held_core] && in_ready[cur.held_core];
      held_free    = !cur.held_valid || (deliver && cur.held_beat);
      // a notice waits for the held frame too, so that older frames reach their parsers first
      decoded_move = cur.decoded_valid && held_free && !flush;
      // the raw word moves only into an empty stage, to keep the FIFO read enable short
      decoded_free = !cur.decoded_valid;
      raw_move     = cur.raw_valid && decoded_free && !flush;
      new_close    = '0;
      new_cause    = CAUSE_FRAME_LOSS;

      nxt.lost_seen  = lost[k];
      nxt.clear_seen = fifo_clear[k];

      // hand the held frame on in two beats
      if (deliver) begin
        nxt.held_beat = !cur.held_beat;
        if (cur.held_beat) nxt.held_valid = 1'b0;
      end

      // act on the decoded word: hold a core frame, close on a notice or an uncorrectable word
      if (decoded_move) begin
        nxt.decoded_valid = 1'b0;
        if (cur.decoded_corrected && cur.corrected != 16'hffff) nxt.corrected = cur.corrected + 16'd1;
        unique case (cur.decoded_type)
          WORD_CORE: begin
            nxt.held_valid = 1'b1;
            nxt.held_beat  = 1'b0;
            nxt.held_core  = cur.decoded_core;
          end
          WORD_NOTICE: new_close = cur.decoded_mask;
          default: begin
            new_close = '1;
            if (cur.uncorrectable != 16'hffff) nxt.uncorrectable = cur.uncorrectable + 16'd1;
          end
        endcase
      end

      // decode the raw word into the next stage
      if (raw_move) begin
        nxt.decoded_valid     = 1'b1;
        nxt.decoded_type      = word_type;
        nxt.decoded_core      = kind[2:0];
        nxt.decoded_mask      = mask;
        nxt.decoded_corrected = word_corrected;
      end

      // read a word whenever the raw register will be free
      fifo_read[k]    = fifo_valid[k] && !cur.inflight && (!cur.raw_valid || raw_move) && !flush;
      nxt.inflight    = fifo_read[k];
      nxt.raw_valid   = cur.inflight || (cur.raw_valid && !raw_move);
      load_raw[k]     = cur.inflight;
      load_decoded[k] = raw_move;
      load_held[k]    = decoded_move && cur.decoded_type == WORD_CORE;

      // drop what is in flight when the FIFO is cleared or the clock is lost
      if (flush) begin
        nxt.inflight      = 1'b0;
        nxt.raw_valid     = 1'b0;
        nxt.decoded_valid = 1'b0;
        nxt.held_valid    = 1'b0;
      end
      if (lost[k] && !cur.lost_seen) begin
        new_close = '1;
        new_cause = CAUSE_CLOCK_LOSS;
      end else if (fifo_clear[k] && !cur.clear_seen && !lost[k]) begin
        new_close = '1;
      end

      // close requests stay up until the parser acknowledges
      for (int p = 0; p < CORES; p++) begin
        if (cur.close_pending[p]) begin
          if (close_ack[p]) nxt.close_pending[p] = 1'b0;
        end else if (new_close[p]) begin
          nxt.close_pending[p] = 1'b1;
          nxt.close_cause[p]   = new_cause;
        end
      end
    end

    for (genvar p = 0; p < CORES; p++) begin : gen_valid
      assign in_valid_tmr[p][k] = cur.held_valid && !flush && cur.held_core == p && !cur.close_pending[p];
    end
  end

  function automatic logic majority(input logic a, input logic b, input logic c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // raw data with parity of the stored bits
  always_ff @(posedge decode_clk or posedge decode_rst) begin
    if (decode_rst) begin
      raw_data   <= '0;
      raw_parity <= '0;
    end else if (majority(load_raw[0], load_raw[1], load_raw[2])) begin
      raw_data   <= {fifo_data[135:72], fifo_data[63:0]};
      raw_parity <= {byte_parity64(fifo_data[135:72]), byte_parity64(fifo_data[63:0])};
    end
  end

  // syndrome, source ID and loss mask in three copies
  assign steer_next = {fifo_data[135:132], fifo_data[CORES-1:0],
                       secded_syndrome(fifo_data[143:72]), secded_syndrome(fifo_data[71:0])};

  for (genvar k = 0; k < 3; k++) begin : gen_steer_copy
    tmr_reg #(.WIDTH(28), .USE_LOAD(1'b1)) copy (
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
  logic [3:0]  beat_count;

  always_comb begin
    if (status.held_beat) begin
      beat_bytes  = {8'h00, held_bytes[119:64]};
      beat_parity = {1'b0, held_parity[14:8]};
      beat_count  = 4'd7;
    end else begin
      beat_bytes  = held_bytes[63:0];
      beat_parity = held_parity[7:0];
      beat_count  = 4'd8;
    end
  end

  for (genvar p = 0; p < CORES; p++) begin : gen_parser
    assign in_bytes[p]    = beat_bytes;
    assign in_parity[p]   = beat_parity;
    assign in_count[p]    = beat_count;
    assign close_req[p]   = status.close_pending[p];
    assign close_cause[p] = status.close_cause[p];
  end

  assign ecc_corrected     = status.corrected;
  assign ecc_uncorrectable = status.uncorrectable;
  assign vote_mismatch     = |mismatch | |steer_mismatch;

endmodule
