// Timestamp merge control, one copy
(* keep_hierarchy *)
module merge_control
  import eltanin_pkg::*;
  import merge_pkg::*;
(
  input  control_t  current,
  input  observe_t  observe,
  output control_t  next,
  output decision_t decision
);

  logic        can_out;
  logic        allow;
  logic [7:0]  fast;
  logic [7:0]  stay;
  logic [7:0]  rise;
  logic [7:0]  same_upper;
  logic [7:0]  choice;
  logic [7:0]  candidate;
  logic [7:0]  timebase;
  logic [7:0]  release_now;
  logic [7:0]  fast_release;
  logic [7:0]  discard;
  logic [7:0]  consume;
  logic [7:0]  enter_live;
  logic [7:0]  probe;
  logic [7:0]  probe_below;
  logic        all_joined;
  logic        any_live;
  logic        epoch_now;
  logic        first_done;
  logic        join_closing;

  function automatic logic [15:0] saturate_increment(input logic [15:0] value);
    return value + 16'(~&value);
  endfunction

  // release permission
  assign can_out = !current.out_valid || observe.out_ready;
  assign allow   = (current.mode == MODE_RUN || current.mode == MODE_DRAIN) && !current.bubble && can_out;

  logic [7:0][3:0] kinds;

  for (genvar i = 0; i < STREAMS; i++) begin : gen_fact
    assign fast[i]       = observe.stream[i].fast;
    assign kinds[i]      = observe.stream[i].kind;
    assign stay[i]       = observe.stream[i].stay;
    assign rise[i]       = observe.stream[i].rise;
    assign same_upper[i] = observe.stream[i].same_upper;
  end

  // candidate search over the registered matrix
  merge_decide decide (
    .beat         (current.beat),
    .fast_done    (current.fast_done),
    .popped       (current.popped),
    .kind         (kinds),
    .stay         (stay),
    .rise         (rise),
    .same_upper   (same_upper),
    .head_present (observe.head_present),
    .timebase_due (current.timebase_due),
    .allow        (allow),
    .fast         (fast),
    .choice       (choice),
    .candidate    (candidate),
    .timebase     (timebase),
    .release_now  (release_now),
    .fast_release (fast_release)
  );

  // head actions
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      discard[i]     = observe.stream[i].kind == BOUND_DISCARD && observe.head_present[i];
      consume[i]     = observe.stream[i].kind == BOUND_TIMEBASE && observe.head_present[i] &&
                       observe.head_sound[i];
      enter_live[i]  = observe.stream[i].kind == BOUND_JOIN && current.state[i] == STREAM_WAIT_JOIN;
      probe[i]       = observe.stream[i].kind == BOUND_PROBE;
      probe_below[i] = probe[i] && observe.stream[i].below;
    end
  end

  always_comb begin
    all_joined = 1'b1;
    any_live   = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      if (current.state[i] == STREAM_WAIT_JOIN) all_joined = 1'b0;
      if (current.state[i] == STREAM_LIVE) any_live = 1'b1;
    end
  end

  // the join ends, or a clock loss closes streams still waiting
  assign join_closing = current.mode == MODE_JOIN && !observe.capture_start &&
                        (observe.clock_loss || all_joined || current.join_count >= observe.join_timeout);

  assign first_done = current.mode == MODE_FIRST && !observe.clock_loss && (|probe) &&
                      (!(|probe_below) || can_out);
  assign epoch_now  = first_done && (|probe_below);

  // decisions for the datapath
  logic [7:0][3:0] record_kinds;

  for (genvar i = 0; i < STREAMS; i++) begin : gen_record_kind
    assign record_kinds[i] = observe.stream[i].record_kind;
  end

  merge_effect effect (
    .choice       (choice),
    .candidate    (candidate),
    .release_now  (release_now),
    .discard      (discard),
    .consume      (consume),
    .epoch_now    (epoch_now),
    .join_closing (join_closing),
    .state        (current.state),
    .kind         (kinds),
    .record_kind  (record_kinds),
    .decision     (decision)
  );

  // stall timer conditions
  logic [7:0]  stall_counting;
  logic [15:0] stall_last;

  assign stall_last = observe.stall_limit - 16'd1;

  always_comb begin
    for (int i = 0; i < STREAMS; i++)
      stall_counting[i] = (current.mode == MODE_RUN || current.mode == MODE_DRAIN) &&
                          current.state[i] == STREAM_LIVE && observe.stream[i].watermark_still &&
                          observe.stream[i].kind inside {BOUND_WATERMARK, BOUND_STALL};
  end

  // next state
  always_comb begin
    next = current;
    next.bubble    = |timebase;
    next.out_valid = (|candidate) || epoch_now || (current.out_valid && !observe.out_ready);
    next.mismatch_seen = observe.mismatch;
    if (current.mismatch_seen) next.mismatch_count = saturate_increment(current.mismatch_count);

    // Matrix of the next cycle. A row released from its next entry takes the
    // next-entry comparisons. Whether a bound has dropped since is applied
    // when the matrix is read.
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = 0; j < STREAMS; j++) begin
        if (j == i)                next.beat[i][j] = 1'b0;
        else if (fast_release[i])  next.beat[i][j] = observe.next_below[i][j];
        else if (fast_release[j])  next.beat[i][j] = observe.below_next[i][j];
        else                       next.beat[i][j] = observe.head_beat[i][j];
      end
    end
    next.fast_done = fast_release;
    next.popped    = release_now | discard | consume;

    // release key and merge TIMEBASE
    if (|candidate) next.release_key = observe.chosen_key;
    if (|timebase) next.timebase_due = 1'b0;

    // stream events at the head
    for (int i = 0; i < STREAMS; i++) begin
      if (consume[i]) next.upper[i] = observe.timebase[i];
      if (discard[i]) begin
        next.discard_count[i] = saturate_increment(current.discard_count[i]);
        if (observe.stream[i].bad_word && current.state[i] == STREAM_CLOSED) next.wait_sync[i] = 1'b1;
      end
      if (enter_live[i]) next.state[i] = STREAM_LIVE;
      if (release_now[i]) begin
        unique case (observe.stream[i].kind)
          BOUND_RECORD: begin
            if (observe.stream[i].record_kind == KIND_OPEN_GAP) begin
              next.state[i]     = STREAM_CLOSED;
              next.wait_sync[i] = 1'b0;
            end else if (observe.stream[i].record_kind == KIND_GAP) begin
              next.state[i]     = STREAM_LIVE;
              next.wait_sync[i] = 1'b0;
            end
          end
          BOUND_GAP: begin
            next.state[i]     = STREAM_LIVE;
            next.wait_sync[i] = 1'b0;
          end
          BOUND_STALL: begin
            next.state[i]     = STREAM_CLOSED;
            next.wait_sync[i] = 1'b0;
          end
          BOUND_BAD_WORD: begin
            next.state[i]     = STREAM_CLOSED;
            next.wait_sync[i] = 1'b1;
          end
          default: ;
        endcase
      end
    end

    // Stall timers. The limit is compared with the present count, one below
    // the limit, so that the compare runs beside the increment.
    for (int i = 0; i < STREAMS; i++) begin
      if (stall_counting[i]) begin
        next.stall_count[i] = saturate_increment(current.stall_count[i]);
        next.stalled[i]     = observe.stall_limit != '0 && current.stall_count[i] >= stall_last;
      end else begin
        next.stall_count[i] = '0;
        next.stalled[i]     = 1'b0;
      end
    end

    // modes
    unique case (current.mode)
      MODE_JOIN: begin
        next.join_count = saturate_increment(current.join_count);
        if (join_closing) begin
          next.mode = observe.clock_loss ? MODE_DRAIN : MODE_RUN;
          for (int i = 0; i < STREAMS; i++)
            if (current.state[i] == STREAM_WAIT_JOIN) begin
              next.state[i]     = STREAM_CLOSED;
              next.wait_sync[i] = 1'b1;
            end
        end
      end
      MODE_RUN:
        if (observe.clock_loss) next.mode = MODE_DRAIN;
      MODE_DRAIN:
        if (!observe.clock_loss && !any_live) next.mode = MODE_FIRST;
      MODE_FIRST: begin
        if (observe.clock_loss) next.mode = MODE_DRAIN;
        else if (first_done) begin
          next.mode       = MODE_JOIN;
          next.join_count = '0;
          for (int i = 0; i < STREAMS; i++)
            if (current.state[i] != STREAM_DISABLED) begin
              next.state[i]     = STREAM_WAIT_JOIN;
              next.wait_sync[i] = 1'b0;
            end
          if (epoch_now) begin
            next.release_key  = '0;
            next.epoch        = current.epoch + 16'd1;
            next.timebase_due = 1'b1;
            next.bubble       = 1'b1;
          end
        end
      end
      default: ;
    endcase

    // capture start
    if (observe.capture_start) begin
      next.mode         = MODE_JOIN;
      next.join_count   = '0;
      next.release_key  = '0;
      next.timebase_due = 1'b1;
      next.bubble       = 1'b1;
      next.epoch        = '0;
      next.beat         = '0;
      for (int i = 0; i < STREAMS; i++) begin
        next.state[i]         = observe.enable[i] ? STREAM_WAIT_JOIN : STREAM_DISABLED;
        next.wait_sync[i]     = 1'b0;
        next.stalled[i]       = 1'b0;
        next.stall_count[i]   = '0;
        next.discard_count[i] = '0;
        next.upper[i]         = '0;
      end
    end
  end

endmodule
