// Lane delay and bit-slip training, one lane at a time
module lane_training_serial #(
  parameter int LANES = 17
) (
  input  logic                        trace_clk,
  input  logic                        trace_rst,
  input  logic [2:0]                  setting_rst,        // one per copy

  // lane samples per copy
  input  logic [2:0][LANES-1:0][9:0]  history,
  input  logic [2:0][LANES-1:0][1:0]  beat,

  // idle-frame lane check per copy
  input  logic [2:0]                  idle_valid,
  input  logic [2:0][LANES-2:0]       idle_error,

  // delay cells
  output logic [LANES-1:0]            delay_loadn,
  output logic [LANES-1:0]            delay_move,
  output logic [LANES-1:0]            delay_direction,
  input  logic [LANES-1:0]            delay_cflag,

  // command and host override
  input  logic                        train_start,
  input  logic                        override_enable,
  input  logic [LANES-1:0][6:0]       override_tap,
  input  logic [LANES-1:0][2:0]       override_slip,

  // alignment per copy
  output logic [2:0][LANES-1:0][2:0]  slip,
  output logic [2:0][1:0]             beat_index,
  output logic [2:0][1:0]             beat_next,
  output logic [2:0]                  aligned,
  output logic [2:0]                  running,

  // status
  output logic [LANES-1:0][6:0]       lane_tap,
  output logic [LANES-1:0][2:0]       lane_slip,
  output logic [LANES-1:0][7:0]       lane_errors,
  output logic [LANES-1:0]            lane_fault,
  output logic                        trained,
  output logic                        training_failed,
  output logic [7:0]                  training_attempts,
  output logic                        vote_mismatch
);

  localparam int FC        = LANES - 1;
  localparam int LANE_BITS = $clog2(LANES);

  // training pattern per unit interval, edge 0 in bit 0
  localparam logic [7:0] DATA_PATTERN    = 8'h8b;
  localparam logic [7:0] CONTROL_PATTERN = 8'h03;

  // The engine decides in one clock and applies the decision in the next, so
  // its state moves once every two clocks (a step). The sweep moves one tap a
  // step. A check covers the five clocks of the pattern window, which ends
  // about six clocks after the tap under test was loaded, so the two checks of
  // a step are booked against the tap of SWEEP_LAG steps earlier.
  localparam logic [7:0] LOAD_END      = 8'd1;
  localparam logic [7:0] SETTLE_END    = 8'd3;
  localparam logic [7:0] SWEEP_LAG     = 8'd4;
  localparam logic [7:0] SWEEP_END     = 8'd127 + SWEEP_LAG;
  localparam logic [7:0] LOCK_END      = 8'd16;
  localparam logic [7:0] PHASE_TIMEOUT = 8'd31;

  // Before the first sweep, wait for a data lane to pass 16 checks in a row
  // after its window fills, because taps checked while core frames are on the
  // port fail and shift the centre. The time-out keeps training after a clock
  // return, when no lane may match at tap 0.
  localparam logic [3:0] IDLE_END     = 4'd12;
  localparam logic [7:0] IDLE_TIMEOUT = 8'd255;

  // one-hot, so that each phase test is a single bit of the vote
  typedef enum logic [12:0] {
    P_LOAD       = 13'h0001,
    P_SETTLE     = 13'h0002,
    P_SWEEP      = 13'h0004,
    P_PICK       = 13'h0008,
    P_PARK       = 13'h0010,
    P_MEASURE    = 13'h0020,
    P_CUT        = 13'h0040,
    P_SLIP       = 13'h0080,
    P_LOCK_WAIT  = 13'h0100,
    P_LOCK_FIND  = 13'h0200,
    P_LOCK_CHECK = 13'h0400,
    P_RUN        = 13'h0800,
    P_FAIL       = 13'h1000
  } phase_t;

  // bit positions of the phases
  localparam int LOAD_BIT         = 0;
  localparam int SETTLE_BIT       = 1;
  localparam int SWEEP_BIT        = 2;
  localparam int PICK_BIT         = 3;
  localparam int PARK_BIT         = 4;
  localparam int MEASURE_BIT      = 5;
  localparam int CUT_BIT          = 6;
  localparam int SLIP_BIT         = 7;
  localparam int LOCK_WAIT_BIT    = 8;
  localparam int LOCK_FIND_BIT    = 9;
  localparam int LOCK_CHECK_BIT   = 10;
  localparam int RUN_BIT          = 11;
  localparam int FAIL_BIT         = 12;

  // Shared sweep engine and the mover, which takes a swept lane to its tap
  // while the engine sweeps the next lane. The last three fields change on
  // every clock, the others once a step.
  typedef struct packed {
    phase_t                 phase;
    logic [LANE_BITS-1:0]   lane;
    logic [7:0]             step;
    logic                   seen_bad;
    logic [6:0]             first_bad;
    logic [6:0]             last_bad;
    logic [2:0]             first;
    logic [7:0]             occupied;
    logic                   failed;
    logic [7:0]             attempts;
    logic [LANES-1:0]       lane_fault;
    logic                   idle_seen;
    logic [3:0]             idle_run;
    logic [LANE_BITS-1:0]   move_lane;
    logic [6:0]             move_left;
    logic                   move_start;
    logic                   move_reload;
    logic                   move_down;
    logic                   half;
    logic [1:0]             count;
    logic [1:0]             beat;
  } state_t;

  localparam int W = $bits(state_t);

  localparam state_t RESET_STATE = state_t'({P_LOAD, (W - 13)'(0)});

  // one step's decision, held for the clock that applies it
  typedef struct packed {
    logic   go;
    phase_t phase;
    logic   step_zero;
    logic   step_count;
    logic   lane_zero;
    logic   lane_up;
    logic   clear;
    logic   forget;
    logic   sweep_clear;
    logic   bad;
    logic   first_bad;
    logic   sweep_move;
    logic   cut;
    logic   occupy;
    logic   handoff;
    logic   write_slip;
    logic   set_fault;
    logic   idle_count;
    logic   idle_skip;
    logic   idle_found;
    logic   move_begin;
    logic   move_step;
    logic   fail;
    logic   fail_count;
    logic   pass;
  } action_t;

  function automatic logic in_phase(input logic [12:0] phase, input logic [12:0] set);
    return (phase & set) != '0;
  endfunction

  // match a lane's last ten unit intervals against every rotation of its pattern
  function automatic logic [3:0] lane_phase(input logic [9:0] bits, input logic [7:0] pattern);
    logic [3:0] result;
    logic       match;
    result = 4'd0;
    if (bits[8] == bits[0] && bits[9] == bits[1]) begin
      for (int p = 0; p < 8; p++) begin
        match = 1'b1;
        for (int i = 0; i < 8; i++)
          if (bits[i] != pattern[(p - i) & 7]) match = 1'b0;
        if (match) result = {1'b1, 3'(p)};
      end
    end
    return result;
  endfunction

  // Cut the edge circle at its widest gap, so that the lane after the gap lags
  // most, then line up on an odd edge so that each pair holds one rising and
  // one falling sample. The table is indexed by the set of occupied edges.
  function automatic logic [767:0] cut_table();
    logic [767:0] table_bits;
    logic [3:0]   gap;
    logic [3:0]   best_gap;
    logic [2:0]   first;
    logic         found_first;
    logic         stop;
    for (int occupied = 0; occupied < 256; occupied++) begin
      best_gap    = '0;
      first       = '0;
      found_first = 1'b0;
      for (int a = 0; a < 8; a++) begin
        gap  = '0;
        stop = 1'b0;
        for (int z = 1; z < 8; z++) begin
          if (!stop && !occupied[(a - z) & 7]) gap = gap + 4'd1;
          else stop = 1'b1;
        end
        if (occupied[a] && (!found_first || gap > best_gap)) begin
          found_first = 1'b1;
          best_gap    = gap;
          first       = 3'(a);
        end
      end
      if (!first[0]) first = first - 3'd1;
      table_bits[3 * occupied +: 3] = first;
    end
    return table_bits;
  endfunction

  localparam logic [767:0] CUT_TABLE = cut_table();

  // A step count that climbs by one from zero first holds every bit of a
  // limit exactly at that limit, so these tests skip the carry chain.
  function automatic logic reached(input logic [7:0] step, input logic [7:0] limit);
    return (step & limit) == limit;
  endfunction

  logic [2:0][W-1:0]                copy_q;
  logic [2:0]                       mismatch;
  // only some fields are reported
  /* verilator lint_off UNUSEDSIGNAL */
  state_t                           status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                       sweep_move_q;
  logic [2:0]                       move_step_q;
  logic [2:0]                       kept_q;
  logic [2:0]                       kept_voted;
  logic [2:0]                       kept_mismatch;

  // per-lane results, three copies
  logic [2:0][LANES-1:0][6:0]       tap_q;
  // only copy 0's taps are reported
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][LANES-1:0][6:0]       tap_voted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][LANES-1:0][2:0]       slip_q;
  logic [2:0][LANES-1:0][2:0]       slip_voted;
  logic [2:0][LANES-1:0]            tap_mismatch;
  logic [2:0][LANES-1:0]            slip_mismatch;
  logic [2:0][LANES-1:0]            error_event;

  // Pick the override and CFLAG of the lane in training once, from a vote of
  // the three lane numbers, and register them. These inputs exist only once,
  // so three pickers would not add protection. The lane is decoded into a
  // register first, so a pick is valid three clocks after the lane number
  // changes, before the second clock of the second step.
  logic [2:0][LANE_BITS-1:0]        copy_lane;
  logic [LANE_BITS-1:0]             lane_voted;
  logic [LANES-1:0]                 picked_lane;
  logic [6:0]                       picked_tap;
  logic [2:0]                       picked_slip;
  logic                             picked_cflag;
  logic [6:0]                       lane_tap_pick;
  logic [2:0]                       lane_slip_pick;
  logic                             lane_cflag_pick;

  for (genvar k = 0; k < 3; k++) begin : gen_lane_number
    /* verilator lint_off UNUSEDSIGNAL */
    state_t copy_state;
    /* verilator lint_on UNUSEDSIGNAL */
    assign copy_state   = copy_q[k];
    assign copy_lane[k] = copy_state.lane;
  end

  tmr_vote #(.WIDTH(LANE_BITS)) lane_vote (
    .a(copy_lane[0]), .b(copy_lane[1]), .c(copy_lane[2]), .voted(lane_voted));

  // select as an AND-OR of the one-hot lane
  always_comb begin
    lane_tap_pick   = '0;
    lane_slip_pick  = '0;
    lane_cflag_pick = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_tap_pick   = lane_tap_pick | ({7{picked_lane[l]}} & override_tap[l]);
      lane_slip_pick  = lane_slip_pick | ({3{picked_lane[l]}} & override_slip[l]);
      lane_cflag_pick = lane_cflag_pick | (picked_lane[l] & delay_cflag[l]);
    end
  end

  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      picked_lane  <= '0;
      picked_tap   <= '0;
      picked_slip  <= '0;
      picked_cflag <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) picked_lane[l] <= lane_voted == LANE_BITS'(l);
      picked_tap   <= lane_tap_pick;
      picked_slip  <= lane_slip_pick;
      picked_cflag <= lane_cflag_pick;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    state_t                 cur;
    state_t                 nxt;
    action_t [$bits(phase_t)-1:0] from_phase;
    action_t [$bits(phase_t)-1:0] chosen_q;
    action_t                others;
    action_t                others_q;
    logic                   phase_lost_q;
    action_t                act;
    logic [LANES-1:0]       selected;
    logic [LANES-1:0]       window_lane;
    logic [LANES-1:0]       tap_write;
    logic [LANES-1:0]       slip_write;
    logic [LANES-1:0]       tap_write_q;
    logic [LANES-1:0]       slip_write_q;
    logic [6:0]             tap_value_q;
    logic [2:0]             slip_value_q;
    logic [6:0]             tap_value;
    logic [2:0]             slip_value;
    logic [1:0]             pair;
    logic [9:0]             window;
    logic [3:0]             found;
    logic                   sample_valid;
    logic                   valid_prev;
    logic                   valid_prev2;
    logic [2:0]             sample_edge;
    logic [2:0]             edge_q;
    logic [6:0]             check_tap;
    logic [2:0]             cut_q;
    logic                   settled;
    logic                   checking;
    logic                   lower;
    logic [6:0]             centre;
    logic                   lower_q;
    logic [6:0]             centre_q;
    logic                   edge_fault_q;
    logic                   fault_here_q;
    logic                   last_lane_q;
    logic                   any_fault_q;
    logic                   idle_bad_q;
    logic                   start_q;
    logic [6:0]             target;
    logic [1:0]             control_expected;
    logic                   control_error;
    logic                   frame_control;
    logic                   frame_control_q;
    logic                   lock_error_q;
    logic                   lock_error_prev;
    logic                   last_data_lane;
    logic                   idle_done;
    logic                   mover_idle_q;
    logic                   timeout_q;
    logic                   left_zero_q;
    logic                   left_one_q;

    tmr_reg #(.WIDTH(W), .RESET_VALUE(RESET_STATE), .REPORT_MISMATCH(k == 0)) copy (
      .clk(trace_clk), .rst(trace_rst),
      .copy_a(copy_q[(k + 1) % 3]), .copy_b(copy_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(copy_q[k]), .voted(cur), .mismatch(mismatch[k]));

    if (k == 0) begin : gen_status
      assign status = cur;
    end

    // Keep the lane settings and the flag that they are complete through a
    // trace reset by register, because the DELAYF taps cannot be read back.
    // Their own reset comes from configuration and a clock loss only.
    tmr_reg #(.WIDTH(1), .REPORT_MISMATCH(k == 0)) kept_copy (
      .clk(trace_clk), .rst(setting_rst[k]),
      .copy_a(kept_q[(k + 1) % 3]), .copy_b(kept_q[(k + 2) % 3]),
      .load(1'b1), .next(act.pass || (kept_voted[k] && !act.forget)), .q(kept_q[k]),
      .voted(kept_voted[k]), .mismatch(kept_mismatch[k]));

    // one tap and one slip per lane, as in the DSSC detector DAQ firmware paper, section III-C
    // Each lane of each copy releases its settings from a flip-flop of its
    // own, a clock after the copy's reset, so that no reset net reaches more
    // than ten flip-flops of the lane array.
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      logic lane_rst;

      setting_release release_reset (.clk(trace_clk), .rst_in(setting_rst[k]), .rst_out(lane_rst));

      tmr_reg #(.WIDTH(7), .USE_LOAD(1'b1), .REPORT_MISMATCH(k == 0)) tap_copy (
        .clk(trace_clk), .rst(lane_rst),
        .copy_a(tap_q[(k + 1) % 3][l]), .copy_b(tap_q[(k + 2) % 3][l]),
        .load(tap_write_q[l]), .next(tap_value_q), .q(tap_q[k][l]), .voted(tap_voted[k][l]),
        .mismatch(tap_mismatch[k][l]));

      tmr_reg #(.WIDTH(3), .USE_LOAD(1'b1), .REPORT_MISMATCH(k == 0)) slip_copy (
        .clk(trace_clk), .rst(lane_rst),
        .copy_a(slip_q[(k + 1) % 3][l]), .copy_b(slip_q[(k + 2) % 3][l]),
        .load(slip_write_q[l]), .next(slip_value_q), .q(slip_q[k][l]), .voted(slip_voted[k][l]),
        .mismatch(slip_mismatch[k][l]));
    end

    // Register the writes to the lane results. The engine never reads them
    // back, so the extra clock is harmless, and an upset write pulse reaches
    // this copy alone.
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        tap_write_q  <= '0;
        slip_write_q <= '0;
        tap_value_q  <= '0;
        slip_value_q <= '0;
      end else begin
        tap_write_q  <= tap_write;
        slip_write_q <= slip_write;
        tap_value_q  <= tap_value;
        slip_value_q <= slip_value;
      end
    end

    // Take the newest pair of the lane in training into a window of its own and
    // check it against the pattern, a clock later again. This copy's history
    // feeds only this copy, so the registers stay triplicated. The lane select
    // of the window is registered. It lags a lane change by a clock, which the
    // settling of four steps after every change covers.
    always_comb begin
      pair = '0;
      for (int l = 0; l < LANES; l++) begin
        selected[l] = cur.lane == LANE_BITS'(l);
        pair        = pair | (window_lane[l] ? history[k][l][1:0] : 2'b00);
      end
    end

    always_comb begin
      if (last_lane_q) found = lane_phase(window, CONTROL_PATTERN);
      else             found = lane_phase(window, DATA_PATTERN);
    end

    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        window_lane  <= '0;
        window       <= '0;
        sample_valid <= 1'b0;
        sample_edge  <= '0;
        valid_prev   <= 1'b0;
        valid_prev2  <= 1'b0;
      end else begin
        window_lane  <= selected;
        window       <= {window[7:0], pair};
        sample_valid <= found[3];
        sample_edge  <= found[2:0];
        valid_prev   <= sample_valid;
        valid_prev2  <= valid_prev;
      end
    end

    // from SWEEP_LAG on
    assign checking = cur.step[7:2] != '0;

    // at least four steps since the lane changed, below the time-out
    assign settled = cur.step[4:2] != '0;

    // The sweep spans less than one unit interval, so the failing taps form
    // one region at most. The lane settles at the centre of the wider side.
    always_comb begin
      lower = cur.seen_bad && cur.first_bad >= 7'd127 - cur.last_bad;
      if (!cur.seen_bad) centre = 7'd64;
      else if (lower)    centre = cur.first_bad >> 1;
      else               centre = 7'd64 + 7'((8'(cur.last_bad) + 8'd1) >> 1);
    end

    always_comb begin
      control_expected = (cur.beat == 2'd0) ? 2'b11 : 2'b00;
      control_error    = beat[k][FC] != control_expected;
      frame_control    = beat[k][FC] == 2'b11;
    end

    // Register the slow terms and the values that a step applies. Each is
    // rebuilt from this copy's vote on every clock and used in the second
    // clock of a step, when the state has not moved since the first. Lanes
    // are measured at different clocks, so every edge is referred to the free
    // count. Two unit intervals pass per clock, which keeps the edge parity.
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        lower_q         <= 1'b0;
        centre_q        <= '0;
        edge_fault_q    <= 1'b0;
        fault_here_q    <= 1'b0;
        last_lane_q     <= 1'b0;
        any_fault_q     <= 1'b0;
        idle_bad_q      <= 1'b0;
        start_q         <= 1'b0;
        check_tap       <= '0;
        edge_q          <= '0;
        cut_q           <= '0;
        frame_control_q <= 1'b0;
        lock_error_q    <= 1'b0;
        lock_error_prev <= 1'b0;
        phase_lost_q    <= 1'b0;
        timeout_q       <= 1'b0;
        left_zero_q     <= 1'b0;
        left_one_q      <= 1'b0;
      end else begin
        lower_q         <= lower;
        centre_q        <= centre;
        edge_fault_q    <= lower && cur.first_bad == 7'd0;
        fault_here_q    <= |(cur.lane_fault & window_lane);
        last_lane_q     <= cur.lane == LANE_BITS'(FC);
        any_fault_q     <= cur.lane_fault != '0;
        idle_bad_q      <= idle_valid[k] && idle_error[k] != '0;
        start_q         <= train_start || (start_q && cur.half);
        check_tap       <= 7'(cur.step - SWEEP_LAG);
        edge_q          <= sample_edge - {cur.count, 1'b0};
        cut_q           <= CUT_TABLE[3 * cur.occupied +: 3];
        frame_control_q <= in_phase(cur.phase, P_LOCK_FIND) && frame_control;
        lock_error_q    <= in_phase(cur.phase, P_LOCK_CHECK)
                           && (control_error || (idle_bad_q && !override_enable));
        lock_error_prev <= lock_error_q;
        phase_lost_q    <= cur.phase == '0;
        timeout_q       <= reached(cur.step, IDLE_TIMEOUT - 8'd1);
        left_zero_q     <= cur.move_left == 7'd0;
        left_one_q      <= cur.move_left == 7'd1;
      end
    end

    assign target = override_enable ? picked_tap : centre_q;

    // The search counts lanes from 0 to FC - 1 and the run from 0, so single
    // bits decide. The time-out is tested on the count of the step before,
    // one below the limit, because the search counts on every step.
    assign last_data_lane = (cur.lane & LANE_BITS'(FC - 1)) == LANE_BITS'(FC - 1);
    assign idle_done      = (cur.idle_run & IDLE_END) == IDLE_END || timeout_q;

    // Work out whether the mover is free after this step in its second clock,
    // from the move count tested in the first, so that the next step's
    // decision starts from a register.
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        mover_idle_q <= 1'b1;
      end else if (cur.half) begin
        mover_idle_q <= act.clear || (!act.handoff && (left_zero_q || (!cur.move_start && left_one_q)));
      end
    end

    // decide the step in its first clock
    always_comb begin
      from_phase = '0;

      // Find frame alignment again on the kept settings after a reset by
      // register. Otherwise reset every delay cell and the results.
      if (kept_voted[k]) begin
        from_phase[LOAD_BIT].go        = 1'b1;
        from_phase[LOAD_BIT].phase     = P_LOCK_WAIT;
        from_phase[LOAD_BIT].step_zero = 1'b1;
      end else if (reached(cur.step, LOAD_END)) begin
        from_phase[LOAD_BIT].clear     = 1'b1;
        from_phase[LOAD_BIT].lane_zero = 1'b1;
        from_phase[LOAD_BIT].go        = 1'b1;
        from_phase[LOAD_BIT].phase     = override_enable ? P_PICK : P_SETTLE;
        from_phase[LOAD_BIT].step_zero = 1'b1;
      end else begin
        from_phase[LOAD_BIT].clear      = 1'b1;
        from_phase[LOAD_BIT].lane_zero  = 1'b1;
        from_phase[LOAD_BIT].step_count = 1'b1;
      end

      // let the lane's window fill at tap 0
      from_phase[SETTLE_BIT].sweep_clear = 1'b1;
      if (!cur.idle_seen) begin
        // try the data lanes in turn until one shows idle frames
        from_phase[SETTLE_BIT].idle_count = 1'b1;
        from_phase[SETTLE_BIT].step_count = 1'b1;
        if (idle_done) begin
          from_phase[SETTLE_BIT].idle_found = 1'b1;
          from_phase[SETTLE_BIT].lane_zero  = 1'b1;
          from_phase[SETTLE_BIT].step_zero  = 1'b1;
        end else if (cur.idle_run[3:2] != '0 && !(sample_valid && valid_prev)) begin
          from_phase[SETTLE_BIT].idle_skip = 1'b1;
          from_phase[SETTLE_BIT].lane_zero = last_data_lane;
          from_phase[SETTLE_BIT].lane_up   = !last_data_lane;
        end
      end else if (reached(cur.step, SETTLE_END)) begin
        from_phase[SETTLE_BIT].go        = 1'b1;
        from_phase[SETTLE_BIT].phase     = P_SWEEP;
        from_phase[SETTLE_BIT].step_zero = 1'b1;
      end else begin
        from_phase[SETTLE_BIT].step_count = 1'b1;
      end

      // step through every tap and note the first and last failing one
      from_phase[SWEEP_BIT].sweep_move = !cur.step[7] && cur.step[6:0] != 7'd127;
      if (checking && !(valid_prev && valid_prev2)) begin
        from_phase[SWEEP_BIT].bad       = 1'b1;
        from_phase[SWEEP_BIT].first_bad = !cur.seen_bad;
      end
      if (reached(cur.step, SWEEP_END)) begin
        from_phase[SWEEP_BIT].go        = 1'b1;
        from_phase[SWEEP_BIT].phase     = P_PICK;
        from_phase[SWEEP_BIT].step_zero = 1'b1;
        from_phase[SWEEP_BIT].set_fault = !picked_cflag;
      end else begin
        from_phase[SWEEP_BIT].step_count = 1'b1;
      end

      // Store the lane's tap and hand the lane to the mover once it is free,
      // then sweep the next lane, or wait for the last move.
      if (mover_idle_q) begin
        from_phase[PICK_BIT].handoff   = 1'b1;
        from_phase[PICK_BIT].set_fault = !override_enable && edge_fault_q;
        from_phase[PICK_BIT].step_zero = 1'b1;
        from_phase[PICK_BIT].lane_zero = last_lane_q;
        from_phase[PICK_BIT].lane_up   = !last_lane_q;
        from_phase[PICK_BIT].go        = 1'b1;
        if (last_lane_q)          from_phase[PICK_BIT].phase = P_PARK;
        else if (override_enable) from_phase[PICK_BIT].phase = P_PICK;
        else                      from_phase[PICK_BIT].phase = P_SETTLE;
      end

      if (mover_idle_q) begin
        from_phase[PARK_BIT].go        = 1'b1;
        from_phase[PARK_BIT].phase     = override_enable ? P_LOCK_WAIT : P_MEASURE;
        from_phase[PARK_BIT].step_zero = 1'b1;
      end

      // note every lane's pattern edge at its tap
      if (settled && (fault_here_q || sample_valid)) begin
        from_phase[MEASURE_BIT].occupy    = !fault_here_q;
        from_phase[MEASURE_BIT].step_zero = 1'b1;
        from_phase[MEASURE_BIT].lane_zero = last_lane_q;
        from_phase[MEASURE_BIT].lane_up   = !last_lane_q;
        if (last_lane_q) begin
          from_phase[MEASURE_BIT].go    = 1'b1;
          from_phase[MEASURE_BIT].phase = any_fault_q ? P_FAIL : P_CUT;
        end
      end else if (reached(cur.step, PHASE_TIMEOUT)) begin
        from_phase[MEASURE_BIT].go    = 1'b1;
        from_phase[MEASURE_BIT].phase = P_FAIL;
      end else begin
        from_phase[MEASURE_BIT].step_count = 1'b1;
      end

      from_phase[CUT_BIT].cut       = 1'b1;
      from_phase[CUT_BIT].go        = 1'b1;
      from_phase[CUT_BIT].phase     = P_SLIP;
      from_phase[CUT_BIT].step_zero = 1'b1;

      // measure every lane again and store its slip from the cut
      if (settled && sample_valid) begin
        from_phase[SLIP_BIT].write_slip = 1'b1;
        from_phase[SLIP_BIT].step_zero  = 1'b1;
        from_phase[SLIP_BIT].lane_zero  = last_lane_q;
        from_phase[SLIP_BIT].lane_up    = !last_lane_q;
        if (last_lane_q) begin
          from_phase[SLIP_BIT].go    = 1'b1;
          from_phase[SLIP_BIT].phase = P_LOCK_WAIT;
        end
      end else if (reached(cur.step, PHASE_TIMEOUT)) begin
        from_phase[SLIP_BIT].go    = 1'b1;
        from_phase[SLIP_BIT].phase = P_FAIL;
      end else begin
        from_phase[SLIP_BIT].step_count = 1'b1;
      end

      if (reached(cur.step, SETTLE_END)) begin
        from_phase[LOCK_WAIT_BIT].go        = 1'b1;
        from_phase[LOCK_WAIT_BIT].phase     = P_LOCK_FIND;
        from_phase[LOCK_WAIT_BIT].step_zero = 1'b1;
      end else begin
        from_phase[LOCK_WAIT_BIT].step_count = 1'b1;
      end

      // find frame control, in either clock of the step
      if (frame_control || frame_control_q) begin
        from_phase[LOCK_FIND_BIT].go        = 1'b1;
        from_phase[LOCK_FIND_BIT].phase     = P_LOCK_CHECK;
        from_phase[LOCK_FIND_BIT].step_zero = 1'b1;
      end else if (reached(cur.step, PHASE_TIMEOUT)) begin
        from_phase[LOCK_FIND_BIT].go    = 1'b1;
        from_phase[LOCK_FIND_BIT].phase = P_FAIL;
      end else begin
        from_phase[LOCK_FIND_BIT].step_count = 1'b1;
      end

      // the check of both clocks arrives a step late
      if (lock_error_q || lock_error_prev) begin
        from_phase[LOCK_CHECK_BIT].go    = 1'b1;
        from_phase[LOCK_CHECK_BIT].phase = P_FAIL;
      end else if (reached(cur.step, LOCK_END)) begin
        from_phase[LOCK_CHECK_BIT].go    = 1'b1;
        from_phase[LOCK_CHECK_BIT].phase = P_RUN;
        from_phase[LOCK_CHECK_BIT].pass  = 1'b1;
      end else begin
        from_phase[LOCK_CHECK_BIT].step_count = 1'b1;
      end

      // a command pulse is held until the first clock of a step
      if (start_q) begin
        from_phase[RUN_BIT].go        = 1'b1;
        from_phase[RUN_BIT].phase     = P_LOAD;
        from_phase[RUN_BIT].step_zero = 1'b1;
        from_phase[RUN_BIT].forget    = 1'b1;
      end

      from_phase[FAIL_BIT].fail       = 1'b1;
      from_phase[FAIL_BIT].forget     = 1'b1;
      from_phase[FAIL_BIT].fail_count = cur.attempts != 8'hff;
      from_phase[FAIL_BIT].go         = 1'b1;
      from_phase[FAIL_BIT].phase      = P_LOAD;
      from_phase[FAIL_BIT].step_zero  = 1'b1;
      from_phase[FAIL_BIT].lane_zero  = 1'b1;

      // A phase vote without a bit set, seen a step late, leads to P_FAIL.
      others = '0;
      if (phase_lost_q) begin
        others.go    = 1'b1;
        others.phase = P_FAIL;
      end

      // one tap a step after a start step that loads the delay
      if (cur.move_start)           others.move_begin = 1'b1;
      else if (cur.move_left != '0) others.move_step  = 1'b1;
    end

    // Register each phase's decision, gated by its own phase bit, in the
    // first clock of the step and clear it in the second, so that every
    // action is taken once. The second clock combines the phases as an
    // AND-OR rather than a priority chain.
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        chosen_q <= '0;
        others_q <= '0;
      end else if (cur.half) begin
        chosen_q <= '0;
        others_q <= '0;
      end else begin
        for (int p = 0; p < $bits(phase_t); p++)
          chosen_q[p] <= cur.phase[p] ? from_phase[p] : '0;
        others_q <= others;
      end
    end

    always_comb begin
      act = others_q;
      for (int p = 0; p < $bits(phase_t); p++) act = act | chosen_q[p];
    end

    assign sweep_move_q[k] = act.sweep_move;
    assign move_step_q[k]  = act.move_step;

    // apply the step in its second clock
    always_comb begin
      nxt       = cur;
      nxt.half  = !cur.half;
      nxt.count = cur.count + 2'd1;
      nxt.beat  = in_phase(cur.phase, P_LOCK_FIND) && frame_control ? 2'd1 : cur.beat + 2'd1;

      if (act.go) nxt.phase = act.phase;

      if (act.step_zero)       nxt.step = '0;
      else if (act.step_count) nxt.step = cur.step + 8'd1;

      if (act.lane_zero)    nxt.lane = '0;
      else if (act.lane_up) nxt.lane = cur.lane + LANE_BITS'(1);

      if (act.sweep_clear) begin
        nxt.seen_bad  = 1'b0;
        nxt.first_bad = '0;
        nxt.last_bad  = '0;
      end
      if (act.bad) begin
        nxt.seen_bad = 1'b1;
        nxt.last_bad = check_tap;
        if (act.first_bad) nxt.first_bad = check_tap;
      end

      if (act.cut) nxt.first = cut_q;

      if (act.clear)       nxt.occupied = '0;
      else if (act.occupy) nxt.occupied[edge_q] = 1'b1;

      if (act.fail)      nxt.failed = 1'b1;
      else if (act.pass) nxt.failed = 1'b0;
      nxt.attempts = cur.attempts + 8'(act.fail_count);

      // mark lanes with errors in traffic on every clock
      if (act.clear) begin
        nxt.lane_fault = '0;
      end else begin
        if (in_phase(cur.phase, P_RUN)) nxt.lane_fault = nxt.lane_fault | error_event[k];
        if (act.set_fault)              nxt.lane_fault = nxt.lane_fault | window_lane;
      end

      if (act.clear)      nxt.idle_seen = 1'b0;
      if (act.idle_found) nxt.idle_seen = 1'b1;
      if (act.clear || act.idle_skip) nxt.idle_run = '0;
      else if (act.idle_count)        nxt.idle_run = cur.idle_run + 4'd1;

      // Reach the lane's tap the short way: down from tap 127, or up after
      // a reload. An override always reloads.
      if (act.clear) begin
        nxt.move_lane   = '0;
        nxt.move_left   = '0;
        nxt.move_start  = 1'b0;
        nxt.move_reload = 1'b0;
        nxt.move_down   = 1'b0;
      end else if (act.handoff) begin
        nxt.move_lane   = cur.lane;
        nxt.move_start  = 1'b1;
        nxt.move_reload = override_enable || lower_q;
        nxt.move_down   = !override_enable && !lower_q;
        if (override_enable) nxt.move_left = picked_tap;
        else if (lower_q)    nxt.move_left = centre_q;
        else                 nxt.move_left = ~centre_q;
      end else begin
        if (act.move_begin) begin
          nxt.move_start  = 1'b0;
          nxt.move_reload = 1'b0;
        end
        if (act.move_step) nxt.move_left = cur.move_left - 7'd1;
      end

      tap_value  = target;
      slip_value = override_enable ? picked_slip : edge_q - cur.first;
      tap_write  = act.handoff ? window_lane : '0;
      slip_write = (act.handoff && override_enable) || act.write_slip ? window_lane : '0;
    end

    // register the lane errors this copy sees in traffic
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        error_event[k] <= '0;
      end else begin
        error_event[k] <= '0;
        if (in_phase(cur.phase, P_RUN)) begin
          error_event[k][FC] <= control_error;
          if (idle_valid[k]) error_event[k][LANES-2:0] <= idle_error[k];
        end
      end
    end

    assign slip[k]       = slip_voted[k];
    assign beat_index[k] = cur.beat;
    assign beat_next[k]  = nxt.beat;
    assign aligned[k]    = in_phase(cur.phase, P_LOCK_CHECK) || in_phase(cur.phase, P_RUN);
    assign running[k]    = in_phase(cur.phase, P_RUN);
  end

  // Count lane errors in one copy with a parity bit per counter, because three
  // copies of 17 counters would cost more than the rest of the unit. A counter
  // that fails its parity is set to 255 and flagged as a vote mismatch.
  logic [LANES-1:0][7:0] errors;
  logic [LANES-1:0]      errors_parity;
  logic [LANES-1:0]      parity_bad;
  logic [LANES-1:0]      counted;
  logic                  errors_clear;

  logic [LANES-1:0][7:0] count_sum;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      parity_bad[l] = ^{errors[l], errors_parity[l]};
      count_sum[l]  = errors[l] + 8'(counted[l] && errors[l] != 8'hff);
    end

  // vote the events a clock ahead of the counters
  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      counted      <= '0;
      errors_clear <= 1'b0;
    end else begin
      counted      <= (error_event[0] & error_event[1]) | (error_event[0] & error_event[2])
                    | (error_event[1] & error_event[2]);
      errors_clear <= in_phase(status.phase, P_LOAD);
    end
  end

  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      errors        <= '0;
      errors_parity <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (errors_clear) begin
          errors[l]        <= '0;
          errors_parity[l] <= 1'b0;
        end else if (parity_bad[l]) begin
          errors[l]        <= 8'hff;
          errors_parity[l] <= 1'b0;
        end else begin
          errors[l]        <= count_sum[l];
          errors_parity[l] <= ^count_sum[l];
        end
      end
    end
  end

  // Drive the delay cells from registers to keep MOVE free of voter glitches.
  // A MOVE pulse falls in the first clock of the step after its decision, so
  // that DIRECTION and LOADN have settled a clock before it. LOADN is high in
  // reset, so that a trace reset leaves the taps where they are.
  logic sweep_move_voted;
  logic move_step_voted;

  assign sweep_move_voted = (sweep_move_q[0] & sweep_move_q[1]) | (sweep_move_q[0] & sweep_move_q[2])
                          | (sweep_move_q[1] & sweep_move_q[2]);
  assign move_step_voted  = (move_step_q[0] & move_step_q[1]) | (move_step_q[0] & move_step_q[2])
                          | (move_step_q[1] & move_step_q[2]);

  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      delay_loadn     <= '1;
      delay_move      <= '0;
      delay_direction <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic swept;
        logic moved;
        swept              = status.lane == LANE_BITS'(l);
        moved              = status.move_lane == LANE_BITS'(l);
        delay_loadn[l]     <= !((in_phase(status.phase, P_LOAD) && !kept_voted[0])
                                || (moved && status.move_start && status.move_reload));
        delay_move[l]      <= (swept && sweep_move_voted) || (moved && move_step_voted);
        delay_direction[l] <= moved && status.move_down;
      end
    end
  end

  assign lane_tap          = tap_voted[0];
  assign lane_slip         = slip_voted[0];
  assign lane_errors       = errors;
  assign lane_fault        = status.lane_fault;
  assign trained           = in_phase(status.phase, P_RUN);
  assign training_failed   = status.failed;
  assign training_attempts = status.attempts;
  assign vote_mismatch     = |mismatch | |kept_mismatch | |tap_mismatch | |slip_mismatch | |parity_bad;

endmodule
