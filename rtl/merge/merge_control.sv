// Timestamp merge release loop, one copy
(* keep_hierarchy *)
module merge_control
  import eltanin_pkg::*;
  import merge_pkg::*;
(
  input  loop_t            current,
  input  matrix_t          matrix,
  input  logic             room,
  input  logic             quiet,
  input  logic [7:0]       empty,
  input  logic             capture_start,
  input  logic             clock_loss,
  input  logic [7:0]       enable,
  input  logic [15:0]      join_timeout,
  input  logic [7:0][63:0] head_record,
  input  logic [7:0][1:0]  head_status,
  input  logic [7:0]       head_failed,
  input  logic [7:0][47:0] watermark,
  output loop_t            next,
  output logic             epoch_now,
  output logic             reread,
  output logic [47:0]      record_time,
  output logic [47:0]      stall_time
);

  function automatic logic [15:0] saturate_increment(input logic [15:0] value);
    return value + 16'(~&value);
  endfunction

  // Bound of each stream in the coming cycle, and what may be done with it.
  // A release other than a record changes a stream's state and needs a
  // fresh release key.
  logic [7:0]   popping;
  bound_flags_t flag [8];
  logic [7:0]   candidate;
  logic [7:0]   needs_fresh;
  logic [7:0]   chore;

  always_comb begin
    for (int j = 0; j < STREAMS; j++) begin
      popping[j]     = current.choice.pop[j];
      flag[j]        = popping[j] ? matrix.next[j] : matrix.now[j];
      candidate[j]   = flag[j].sound && is_candidate(flag[j].action);
      needs_fresh[j] = flag[j].action != ACT_RECORD;
      chore[j]       = flag[j].sound && is_chore(flag[j].action);
    end
  end

  // pick each pair's comparison by the pop of this cycle
  logic [7:0][7:0] ahead;

  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    ahead = '0;
    for (int a = 0; a < STREAMS; a++) begin
      for (int b = a + 1; b < STREAMS; b++) begin
        int p;
        p = pair_index(a, b);
        if (popping[a]) begin
          ahead[a][b] = matrix.first_a_next[p];
          ahead[b][a] = matrix.second_a_next[p];
        end else if (popping[b]) begin
          ahead[a][b] = matrix.first_b_next[p];
          ahead[b][a] = matrix.second_b_next[p];
        end else begin
          ahead[a][b] = matrix.first_now[p];
          ahead[b][a] = matrix.second_now[p];
        end
      end
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // The bounds of a cycle after a state change were formed from the old
  // state, and a gap's raise from a release key that may have moved since.
  // Both tests are registered with the choice that they follow.
  logic blocked;
  logic fresh;
  logic running;
  logic unsound;

  assign blocked = current.held;
  assign fresh   = !current.recent;

  always_comb begin
    unsound = 1'b0;
    for (int j = 0; j < STREAMS; j++)
      if (!flag[j].sound) unsound = 1'b1;
  end

  assign running = (current.mode == MODE_RUN || current.mode == MODE_DRAIN) && room && !blocked && !unsound;

  // Pops that release nothing go first, because a closed stream's TIMEBASE
  // or discard holds nothing back and would otherwise wait behind every
  // release.
  logic [7:0] chore_pick;
  logic [7:0] bad_pick;
  logic [7:0] release_pick;
  logic [7:0] pick;

  always_comb begin
    chore_pick = '0;
    bad_pick   = '0;
    for (int j = STREAMS - 1; j >= 0; j--) begin
      if (chore[j])                  chore_pick = 8'(1) << j;
      if (flag[j].action == ACT_BAD) bad_pick   = 8'(1) << j;
    end
    for (int j = 0; j < STREAMS; j++) begin
      release_pick[j] = candidate[j] && (fresh || !needs_fresh[j]);
      for (int i = 0; i < STREAMS; i++)
        if (i != j) release_pick[j] &= ahead[j][i];
    end

    if (current.mode != MODE_IDLE && !blocked && |chore_pick) pick = chore_pick;
    else if (running && fresh && |bad_pick)                   pick = bad_pick;
    else if (running)                                         pick = release_pick;
    else                                                      pick = '0;
  end

  // Decode the flags of the next choice from every stream's own action, so
  // that they are ready with the pick and not after the choice's action.
  logic [7:0] pick_changes;
  logic [7:0] pick_releases;
  logic       issued;

  always_comb
    for (int j = 0; j < STREAMS; j++) begin
      pick_changes[j]  = changes_state(flag[j].action);
      pick_releases[j] = is_release(flag[j].action);
    end

  assign issued = !reread && !capture_start;

  choice_t choice;

  always_comb begin
    choice = '0;
    for (int j = 0; j < STREAMS; j++) begin
      choice.stream[j] = pick[j];
      choice.pop[j]    = pick[j] && pops(flag[j].action);
      if (pick[j]) begin
        choice.action = flag[j].action;
        choice.raised = flag[j].raised;
      end
    end
  end

  // join and drain
  logic       all_joined;
  logic       any_live;
  logic       join_closing;
  logic [7:0] probe;
  logic [7:0] probe_below;
  logic       first_done;

  always_comb begin
    all_joined = 1'b1;
    any_live   = 1'b0;
    for (int j = 0; j < STREAMS; j++) begin
      if (current.state[j] == STREAM_WAIT_JOIN) all_joined = 1'b0;
      if (current.state[j] == STREAM_LIVE) any_live = 1'b1;
      probe[j]       = matrix.probe[j];
      probe_below[j] = matrix.probe_below[j];
    end
  end

  assign join_closing = current.mode == MODE_JOIN && !capture_start &&
                        (clock_loss || all_joined || current.join_count >= join_timeout);
  assign first_done   = current.mode == MODE_FIRST && !current.changed && (|probe) &&
                        (!(|probe_below) || room);
  assign epoch_now    = first_done && (|probe_below);

  // the choice of this cycle
  logic [2:0] core;

  always_comb begin
    core = '0;
    for (int j = 0; j < STREAMS; j++)
      if (current.choice.stream[j]) core |= 3'(j);
  end

  // Drop the choice when its head fails the check in the releasing cycle,
  // and read the head again.
  logic taken;

  assign reread = |(current.choice.stream & head_failed) && current.choice.action != ACT_STALL;
  assign taken  = |current.choice.stream && !reread;

  // Pick the chosen stream's key by the one-hot choice, an AND-OR that takes
  // fewer LUTs than a multiplexer on the encoded core. Copy 0's timestamps
  // also go into the released record.
  logic [50:0] record_key;
  logic [50:0] stall_key;

  always_comb begin
    record_time = '0;
    stall_time  = '0;
    for (int j = 0; j < STREAMS; j++) begin
      record_time |= {current.upper[j], head_record[j][55:32]} & {48{current.choice.stream[j]}};
      stall_time  |= watermark[j] & {48{current.choice.stream[j]}};
    end
  end

  assign record_key = {record_time, core};
  assign stall_key  = {stall_time, core};

  // events that change a stream's state
  logic       entering;
  logic [7:0] closed_bad;
  logic       state_action;
  logic       closing_bad;

  always_comb begin
    entering = 1'b0;
    for (int j = 0; j < STREAMS; j++) begin
      if (current.state[j] == STREAM_WAIT_JOIN && matrix.now[j].action == ACT_JOIN) entering = 1'b1;
      closed_bad[j] = current.state[j] == STREAM_CLOSED && head_status[j] == ECC_UNCORRECTABLE;
    end
  end

  assign state_action = taken && changes_state(current.choice.action);
  assign closing_bad  = taken && current.choice.action == ACT_DISCARD && |(current.choice.stream & closed_bad);

  always_comb begin
    next               = current;
    next.choice        = reread ? '0 : choice;
    next.released_last = taken && current.releasing;

    // release key
    if (taken) begin
      unique case (current.choice.action)
        ACT_RECORD:          next.release_key = record_key;
        ACT_GAP, ACT_REJOIN: if (!current.choice.raised) next.release_key = record_key;
        ACT_STALL:           if (!current.choice.raised) next.release_key = stall_key;
        default: ;
      endcase
    end

    // state, closing cause and upper bits of the chosen stream
    for (int j = 0; j < STREAMS; j++) begin
      if (taken && current.choice.stream[j]) begin
        unique case (current.choice.action)
          ACT_GAP: begin
            if (head_record[j][63:60] == KIND_OPEN_GAP) begin
              next.state[j]     = STREAM_CLOSED;
              next.closed_by[j] = CLOSED_BY_PARSER;
            end else begin
              next.state[j] = STREAM_LIVE;
            end
          end
          ACT_REJOIN:
            next.state[j] = STREAM_LIVE;
          ACT_STALL: begin
            next.state[j]     = STREAM_CLOSED;
            next.closed_by[j] = CLOSED_BY_STALL;
          end
          ACT_BAD: begin
            next.state[j]     = STREAM_CLOSED;
            next.closed_by[j] = CLOSED_BY_SYNC;
          end
          ACT_FOLD:
            next.upper[j] = head_record[j][23:0];
          ACT_DISCARD:
            if (closed_bad[j]) next.closed_by[j] = CLOSED_BY_SYNC;
          default: ;
        endcase
      end
    end

    // join waits end at a SYNC or GAP
    for (int j = 0; j < STREAMS; j++)
      if (current.state[j] == STREAM_WAIT_JOIN && matrix.now[j].action == ACT_JOIN)
        next.state[j] = STREAM_LIVE;

    // modes
    unique case (current.mode)
      MODE_JOIN: begin
        next.join_count = saturate_increment(current.join_count);
        if (join_closing) begin
          next.mode = clock_loss ? MODE_DRAIN : MODE_RUN;
          for (int j = 0; j < STREAMS; j++)
            if (current.state[j] == STREAM_WAIT_JOIN) begin
              next.state[j]     = STREAM_CLOSED;
              next.closed_by[j] = CLOSED_BY_SYNC;
            end
        end
      end
      MODE_RUN:
        if (clock_loss) next.mode = MODE_DRAIN;
      // The drain ends once the banks and the output are empty, so that the
      // closed and empty state is seen outside for a cycle. Without the clock
      // a held head can keep a bank from emptying, so its return ends it too.
      MODE_DRAIN:
        if (!any_live && (!clock_loss || (&empty && quiet))) begin
          next.mode = MODE_FIRST;
          for (int j = 0; j < STREAMS; j++)
            if (current.state[j] != STREAM_DISABLED) next.state[j] = STREAM_WAIT_JOIN;
        end

      // The first SYNC or GAP after a drain decides the epoch even when the
      // clock is lost again before it arrives, so a loss is not seen here.
      MODE_FIRST:
        if (first_done) begin
          next.mode       = MODE_JOIN;
          next.join_count = '0;
          if (epoch_now) next.release_key = '0;
        end
      default: ;
    endcase

    // capture start
    if (capture_start) begin
      next.mode        = MODE_JOIN;
      next.join_count  = '0;
      next.release_key = '0;
      next.choice      = '0;
      for (int j = 0; j < STREAMS; j++) begin
        next.state[j]     = enable[j] ? STREAM_WAIT_JOIN : STREAM_DISABLED;
        next.closed_by[j] = CLOSED_BY_PARSER;
        next.upper[j]     = '0;
      end
    end

    // a dropped choice leaves bounds formed for its pop, so wait for new ones
    next.changed = capture_start || next.mode != current.mode || entering || state_action || closing_bad ||
                   reread;
    next.held      = next.changed || (issued && |(pick & pick_changes));
    next.releasing = issued && |(pick & pick_releases);
    next.recent    = next.released_last || next.releasing;

    // Register the release key's upper bits plus one with the key, which
    // keeps the increment off the bounds' compares.
    next.upper_past = next.release_key[50:27] + 24'd1;
  end

endmodule
