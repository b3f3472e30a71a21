// Frame assembly and frame FIFO write
module frame_assembly
  import eltanin_pkg::*;
#(
  parameter int LANES = 17
) (
  input  logic                        trace_clk,
  input  logic                        trace_rst,

  // aligned beats and training state per copy
  input  logic [2:0][LANES-1:0][1:0]  beat,
  input  logic [2:0][1:0]             beat_next,
  input  logic [2:0]                  aligned,
  input  logic [2:0]                  running,

  // idle-frame lane check per copy
  output logic [2:0]                  idle_valid,
  output logic [2:0][LANES-2:0]       idle_error,

  // frame FIFO write port
  input  logic [2:0]                  fifo_ready,
  input  logic [2:0]                  fifo_clear,
  output logic [2:0]                  fifo_write,
  output logic [143:0]                fifo_data,

  // status
  output logic [7:0]                  loss_mask,
  output logic [15:0]                 invalid_frames,
  output logic [15:0]                 dropped_frames,
  output logic                        parity_error,
  output logic                        vote_mismatch
);

  // idle frame, byte 0 in the low byte
  localparam logic [127:0] IDLE_FRAME = 128'hffff_0000_0000_0000_ffff_0000_ffff_ffff;

  function automatic logic majority(input logic a, input logic b, input logic c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // source IDs with at most one bit clear, as a table to keep the adder out of the check
  function automatic logic [255:0] near_idle_table();
    logic [255:0] result;
    for (int i = 0; i < 256; i++) result[i] = $countones(8'(~i)) <= 1;
    return result;
  endfunction

  localparam logic [255:0] NEAR_IDLE = near_idle_table();

  // vote the beat copies
  logic [LANES-1:0][1:0] beat_voted;
  logic [3:0][7:0]       beat_bytes;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 2; b++)
        beat_voted[l][b] = majority(beat[0][l][b], beat[1][l][b], beat[2][l][b]);
    for (int i = 0; i < 8; i++) begin
      beat_bytes[0][i] = beat_voted[i][1];
      beat_bytes[1][i] = beat_voted[i + 8][1];
      beat_bytes[2][i] = beat_voted[i][0];
      beat_bytes[3][i] = beat_voted[i + 8][0];
    end
  end

  // Keep the beat position one-hot in three copies, loaded a clock ahead from
  // the training's next beat count. The byte enables then come from a vote of
  // flip-flops and not through the vote and decode of the beat count, because
  // each enable drives over a hundred flip-flops. Each copy's frame control
  // takes its beat from its own vote of the position too.
  logic [2:0][3:0] position_q;
  logic [2:0][3:0] position_voted;
  logic [2:0]      position_mismatch;
  logic [3:0]      position;

  for (genvar k = 0; k < 3; k++) begin : gen_position_copy
    tmr_reg #(.WIDTH(4), .RESET_VALUE(4'b0001), .REPORT_MISMATCH(k == 0)) copy (
      .clk(trace_clk), .rst(trace_rst),
      .copy_a(position_q[(k + 1) % 3]), .copy_b(position_q[(k + 2) % 3]),
      .load(1'b1), .next(4'b0001 << beat_next[k]), .q(position_q[k]), .voted(position_voted[k]),
      .mismatch(position_mismatch[k]));
  end

  assign position = position_voted[0];

  // take each beat's share of the frame word's check bits from the voted bytes
  // The code is linear, so the check bits of the word are the XOR of the
  // shares of its bytes. They are made beside the bytes and not from the
  // stored bytes, so that an upset of a stored byte or check bit reaches the
  // frame FIFO as a single-bit error, which the deformatter corrects. Byte k
  // of the frame is data bits 8k-1:8k-8 of the word.
  // A beat's bytes take one of three places in a half word, so the share of
  // each place is registered in every clock and added a clock later at the
  // beat position that needs it. The position select is then off the path
  // from the beat vote through the encoder.
  logic [7:0] share_first;   // three bytes at bits 23:0
  logic [7:0] share_middle;  // four bytes at bits 55:24
  logic [7:0] share_last;    // byte 0 of the beat at bits 63:56

  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      share_first  <= '0;
      share_middle <= '0;
      share_last   <= '0;
    end else begin
      share_first  <= secded_encode({40'd0, beat_bytes[3:1]});
      share_middle <= secded_encode({8'd0, beat_bytes, 24'd0});
      share_last   <= secded_encode({beat_bytes[0], 56'd0});
    end
  end

  // collect bytes 1..11 and their check bits, then pass the whole frame on at beat 3
  // The shares of beat b are added in the clock of beat b + 1, and those of
  // beat 3 as the frame word is formed.
  logic [11:1][7:0] frame_bytes;
  logic [7:0]       frame_check_low;
  logic [7:0]       frame_check_high;
  logic [15:1][7:0] out_bytes;
  logic [143:0]     frame_word;

  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      frame_bytes      <= '0;
      frame_check_low  <= '0;
      frame_check_high <= '0;
      out_bytes        <= '0;
    end else begin
      if (position[0]) frame_bytes[3:1] <= beat_bytes[3:1];
      if (position[1]) begin
        frame_bytes[7:4] <= beat_bytes;
        frame_check_low  <= share_first;
      end
      if (position[2]) begin
        frame_bytes[11:8] <= beat_bytes;
        frame_check_low   <= frame_check_low ^ share_middle;
      end
      if (position[3]) begin
        out_bytes        <= {beat_bytes, frame_bytes};
        frame_check_low  <= frame_check_low ^ share_last;
        frame_check_high <= share_first;
      end
    end
  end

  // Form the frame word at the following beat 0, adding the shares of beat 3
  // and of the core. The frame is offered to the FIFO from beat 2.
  logic [2:0]  out_core_voted;
  logic [63:0] word_low;
  logic [63:0] word_high;

  assign word_low  = out_bytes[8:1];
  assign word_high = {1'b0, out_core_voted, 4'b0000, out_bytes[15:9]};

  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) frame_word <= '0;
    else if (position[0])
      frame_word <= {frame_check_high ^ share_middle ^ secded_encode({1'b0, out_core_voted, 60'd0}), word_high,
                     frame_check_low, word_low};
  end

  // The flag stays for the capture unit's status. An upset of the assembled
  // frame is corrected at the FIFO's read side and is not seen here.
  assign parity_error = 1'b0;

  typedef struct packed {
    logic [7:0]  srcid;
    logic [7:0]  out_srcid;
    logic        out_core;
    logic        out_idle;
    logic [2:0]  word_core;
    logic        pending;
    logic        was_running;
    logic        notice_due;
    logic        offer;
    logic [7:0]  loss_mask;
    logic        count_invalid;
    logic        count_dropped;
    logic [15:0] invalid_frames;
    logic [15:0] dropped_frames;
    logic        frame_aligned;
    logic        check_valid;
    logic [LANES-2:0] check_error;
  } state_t;

  localparam int W = $bits(state_t);

  logic [2:0][W-1:0] copy_q;
  state_t [2:0]      stored;
  state_t [2:0]      voted;
  logic [2:0]        mismatch;

  assign stored = copy_q;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    state_t cur;
    state_t nxt;
    logic   notice;
    logic   frame_write;
    logic   drop;
    logic   core_frame;
    logic   idle_candidate;
    logic [15:0][7:0] frame_diff;

    tmr_reg #(.WIDTH(W), .REPORT_MISMATCH(k == 0)) copy (
      .clk(trace_clk), .rst(trace_rst),
      .copy_a(copy_q[(k + 1) % 3]), .copy_b(copy_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(copy_q[k]), .voted(cur), .mismatch(mismatch[k]));

    assign voted[k] = cur;

    // source ID copy k comes from beat copy k
    always_comb begin
      nxt = cur;
      nxt.was_running = running[k];

      for (int i = 0; i < 8; i++)
        if (position_voted[k][0]) nxt.srcid[i] = beat[k][i][1];

      // Count a frame a clock after the event, with the count flag as the
      // adder's carry in, and leave the flag clear at a full count. Testing
      // the count a clock early is exact because each event is tied to one
      // beat position, so two never come in consecutive clocks.
      nxt.invalid_frames = cur.invalid_frames + 16'(cur.count_invalid);
      nxt.dropped_frames = cur.dropped_frames + 16'(cur.count_dropped);

      core_frame        = cur.srcid[7:3] == 5'd0;
      nxt.count_invalid = position_voted[k][3] && running[k] && !core_frame && cur.srcid != SOURCE_IDLE
                       && cur.invalid_frames != 16'hffff;
      if (position_voted[k][3]) begin
        nxt.out_srcid = cur.srcid;
        nxt.out_core  = running[k] && core_frame;
        nxt.out_idle  = NEAR_IDLE[cur.srcid];
      end

      // A loss notice goes ahead of any later frame. The offer flag is the
      // notice or the pending frame, so each write is taken from the FIFO's
      // ready and this copy's own vote rather than from the offer vote.
      notice      = fifo_ready[k] && cur.notice_due;
      frame_write = fifo_ready[k] && cur.pending && !cur.notice_due;
      drop        = cur.pending && !frame_write && position_voted[k][0];

      if (notice) begin
        nxt.loss_mask  = 8'd0;
        nxt.notice_due = 1'b0;
      end
      if (frame_write || position_voted[k][0]) nxt.pending = 1'b0;
      if (position_voted[k][1]) begin
        nxt.pending   = cur.out_core;
        nxt.word_core = cur.out_srcid[2:0];
      end
      nxt.count_dropped = drop && !fifo_clear[k] && cur.dropped_frames != 16'hffff;
      if (drop && !fifo_clear[k]) begin
        nxt.loss_mask[cur.word_core] = 1'b1;
        nxt.notice_due               = 1'b1;
      end

      // a clear of the FIFO closes every stream on its own
      if (fifo_clear[k]) begin
        nxt.loss_mask  = 8'd0;
        nxt.notice_due = 1'b0;
      end

      // retraining in traffic loses frames of every core
      if (cur.was_running && !running[k]) begin
        nxt.loss_mask  = 8'hff;
        nxt.notice_due = 1'b1;
        nxt.pending    = 1'b0;
        nxt.out_core   = 1'b0;
      end

      nxt.offer = nxt.notice_due || nxt.pending;

      // compare a near-idle frame with the idle pattern lane by lane, report a cycle later
      idle_candidate = cur.out_idle;
      for (int n = 0; n < 16; n++)
        frame_diff[n] = ((n == 0) ? cur.out_srcid : out_bytes[n == 0 ? 1 : n]) ^ IDLE_FRAME[8*n +: 8];
      // Check only a frame whose source ID was taken while aligned. The
      // frame that spans the change of the beat count is a mix of two
      // frames, and in traffic its source ID can look like an idle one.
      if (position_voted[k][0]) nxt.frame_aligned = aligned[k];
      nxt.check_valid = aligned[k] && position_voted[k][0] && cur.frame_aligned && idle_candidate;
      // Gate each error with this copy's candidate test, so that the lanes
      // of the odd bytes, which never see the source ID, still end in logic
      // of their own copy.
      for (int l = 0; l < LANES - 1; l++) begin
        nxt.check_error[l] = 1'b0;
        for (int e = 0; e < 8; e++)
          if (frame_diff[2 * e + l / 8][l % 8]) nxt.check_error[l] = idle_candidate;
      end
    end

    // Ask for a write on the vote of the three offer flags, taken in one LUT of
    // this copy's own. The FIFO gates the request with its own ready flag.
    frame_offer offer_vote (
      .offer   ({stored[2].offer, stored[1].offer, stored[0].offer}),
      .request (fifo_write[k]));

`ifndef SYNTHESIS
    // check the count flags, and the write against the FIFO's own decision
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge trace_clk) begin
      if (!trace_rst && ((cur.count_invalid && nxt.count_invalid) || (cur.count_dropped && nxt.count_dropped)))
        $error("frame_assembly: copy %0d count flag raised in two clocks in a row", k);
      if (!trace_rst && (notice || frame_write) != (fifo_ready[k] && fifo_write[k]))
        $error("frame_assembly: copy %0d write differs from the FIFO's", k);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    assign idle_valid[k] = cur.check_valid;
    assign idle_error[k] = cur.check_error;
  end

  assign out_core_voted = {
    majority(voted[0].out_srcid[2], voted[1].out_srcid[2], voted[2].out_srcid[2]),
    majority(voted[0].out_srcid[1], voted[1].out_srcid[1], voted[2].out_srcid[1]),
    majority(voted[0].out_srcid[0], voted[1].out_srcid[0], voted[2].out_srcid[0])
  };

  // Vote the notice flag apart from the copies' own voters, so that the wide
  // data select does not load the write request.
  logic         notice_voted;

  assign notice_voted = majority(stored[0].notice_due, stored[1].notice_due, stored[2].notice_due);

  // loss notice word: kind 0xF, core mask in the low byte
  logic [63:0] notice_low;
  logic [63:0] notice_high;

  assign notice_low   = {56'd0, voted[0].loss_mask};
  assign notice_high  = {4'hf, 60'd0};

  assign fifo_data = notice_voted
      ? {secded_encode(notice_high), notice_high, secded_encode(notice_low), notice_low}
      : frame_word;

  assign loss_mask      = voted[0].loss_mask;
  assign invalid_frames = voted[0].invalid_frames;
  assign dropped_frames = voted[0].dropped_frames;
  assign vote_mismatch  = |mismatch | |position_mismatch;

endmodule
