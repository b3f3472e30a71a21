// Lane delay and bit-slip training, one lane at a time
module lane_training_serial #(
  parameter int LANES = 17
) (
  input  logic                        trace_clk,
  input  logic                        trace_rst,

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

  // The sweep moves one tap every second clock and checks on every clock. A
  // check covers the five clocks of the pattern window, which ends about
  // SWEEP_LAG clocks after the tap under test was loaded, so each result is
  // booked against the tap of SWEEP_LAG clocks earlier.
  localparam logic [8:0] SETTLE_CYCLES = 9'd8;
  localparam logic [8:0] SWEEP_LAG     = 9'd6;
  localparam logic [8:0] SWEEP_END     = 9'd255 + SWEEP_LAG;
  localparam logic [8:0] MOVE_END      = 9'd254;
  localparam logic [8:0] LOCK_CYCLES   = 9'd32;
  localparam logic [8:0] PHASE_TIMEOUT = 9'd63;

  // Before the first sweep, wait for a data lane to match its idle pattern for
  // 16 clocks in a row, because taps checked while core frames are on the port
  // fail and shift the centre. The time-out keeps training after a clock
  // return, when no lane may match at tap 0, as before.
  localparam logic [4:0] IDLE_END     = 5'd24;
  localparam logic [8:0] IDLE_TIMEOUT = 9'd511;

  // one-hot, so that each phase test is a single bit of the vote
  typedef enum logic [14:0] {
    P_LOAD       = 15'h0001,
    P_SETTLE     = 15'h0002,
    P_SWEEP      = 15'h0004,
    P_PICK       = 15'h0008,
    P_RELOAD     = 15'h0010,
    P_UP         = 15'h0020,
    P_DOWN       = 15'h0040,
    P_MEASURE    = 15'h0080,
    P_CUT        = 15'h0100,
    P_SLIP       = 15'h0200,
    P_LOCK_WAIT  = 15'h0400,
    P_LOCK_FIND  = 15'h0800,
    P_LOCK_CHECK = 15'h1000,
    P_RUN        = 15'h2000,
    P_FAIL       = 15'h4000
  } phase_t;

  // shared sweep engine
  typedef struct packed {
    phase_t                 phase;
    logic [LANE_BITS-1:0]   lane;
    logic [8:0]             step;
    logic [1:0]             count;
    logic [1:0]             beat;
    logic                   seen_bad;
    logic [6:0]             first_bad;
    logic [6:0]             last_bad;
    logic [2:0]             first;
    logic [7:0]             occupied;
    logic                   failed;
    logic [7:0]             attempts;
    logic [LANES-1:0]       lane_fault;
    logic                   idle_seen;
    logic [4:0]             idle_run;
  } state_t;

  localparam int W = $bits(state_t);

  localparam state_t RESET_STATE = state_t'({P_LOAD, (W - 15)'(0)});

  function automatic logic in_phase(input logic [14:0] phase, input logic [14:0] set);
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
  function automatic logic reached(input logic [8:0] step, input logic [8:0] limit);
    return (step & limit) == limit;
  endfunction

  logic [2:0][W-1:0]                copy_q;
  logic [2:0]                       mismatch;
  // only some fields are reported
  /* verilator lint_off UNUSEDSIGNAL */
  state_t                           status;
  /* verilator lint_on UNUSEDSIGNAL */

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
  // so three pickers would not add protection. A pick is valid two clocks
  // after the lane number changes.
  logic [2:0][LANE_BITS-1:0]        copy_lane;
  logic [LANE_BITS-1:0]             lane_voted;
  logic [(1 << LANE_BITS)-1:0][6:0] tap_table;
  logic [(1 << LANE_BITS)-1:0][2:0] slip_table;
  logic [(1 << LANE_BITS)-1:0]      cflag_table;
  logic [6:0]                       picked_tap;
  logic [2:0]                       picked_slip;
  logic                             picked_cflag;

  for (genvar k = 0; k < 3; k++) begin : gen_lane_number
    /* verilator lint_off UNUSEDSIGNAL */
    state_t copy_state;
    /* verilator lint_on UNUSEDSIGNAL */
    assign copy_state   = copy_q[k];
    assign copy_lane[k] = copy_state.lane;
  end

  tmr_vote #(.WIDTH(LANE_BITS)) lane_vote (
    .a(copy_lane[0]), .b(copy_lane[1]), .c(copy_lane[2]), .voted(lane_voted));

  always_comb begin
    tap_table              = '0;
    slip_table             = '0;
    cflag_table            = '0;
    tap_table[LANES-1:0]   = override_tap;
    slip_table[LANES-1:0]  = override_slip;
    cflag_table[LANES-1:0] = delay_cflag;
  end

  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      picked_tap   <= '0;
      picked_slip  <= '0;
      picked_cflag <= 1'b0;
    end else begin
      picked_tap   <= tap_table[lane_voted];
      picked_slip  <= slip_table[lane_voted];
      picked_cflag <= cflag_table[lane_voted];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    state_t                 cur;
    state_t                 nxt;
    logic [LANES-1:0]       selected;
    logic [LANES-1:0]       window_lane;
    logic [LANES-1:0]       tap_write;
    logic [LANES-1:0]       slip_write;
    logic [LANES-1:0]       tap_write_q;
    logic [LANES-1:0]       slip_write_q;
    logic [6:0]             tap_value_q;
    logic [2:0]             slip_value_q;
    logic                   write_tap;
    logic                   write_slip;
    logic                   set_fault;
    logic [6:0]             tap_value;
    logic [2:0]             slip_value;
    logic [1:0]             pair;
    logic [9:0]             window;
    logic [3:0]             found;
    logic                   sample_valid;
    logic [2:0]             sample_edge;
    logic [2:0]             edge_now;
    logic [6:0]             check_tap;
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
    logic [6:0]             target;
    logic [1:0]             control_expected;
    logic                   control_error;
    logic                   last_data_lane;
    logic                   idle_done;
    logic                   search;
    logic                   search_skip;
    logic                   move_done;
    logic                   lane_done;
    logic                   lane_zero;
    logic                   lane_up;
    logic                   step_zero;
    logic                   step_one;
    logic                   step_down;
    logic                   step_up;
    logic                   step_count;

    tmr_reg #(.WIDTH(W), .RESET_VALUE(RESET_STATE), .REPORT_MISMATCH(k == 0)) copy (
      .clk(trace_clk), .rst(trace_rst),
      .copy_a(copy_q[(k + 1) % 3]), .copy_b(copy_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(copy_q[k]), .voted(cur), .mismatch(mismatch[k]));

    if (k == 0) begin : gen_status
      assign status = cur;
    end

    // one tap and one slip per lane, as in the DSSC detector DAQ firmware paper, section III-C
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      tmr_reg #(.WIDTH(7), .USE_LOAD(1'b1), .REPORT_MISMATCH(k == 0)) tap_copy (
        .clk(trace_clk), .rst(trace_rst),
        .copy_a(tap_q[(k + 1) % 3][l]), .copy_b(tap_q[(k + 2) % 3][l]),
        .load(tap_write_q[l]), .next(tap_value_q), .q(tap_q[k][l]), .voted(tap_voted[k][l]),
        .mismatch(tap_mismatch[k][l]));

      tmr_reg #(.WIDTH(3), .USE_LOAD(1'b1), .REPORT_MISMATCH(k == 0)) slip_copy (
        .clk(trace_clk), .rst(trace_rst),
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
    // settling of at least SETTLE_CYCLES after every change covers.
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
      end else begin
        window_lane  <= selected;
        window       <= {window[7:0], pair};
        sample_valid <= found[3];
        sample_edge  <= found[2:0];
      end
    end

    // Lanes are measured at different clocks, so refer every edge to the free
    // count. Two unit intervals pass per clock, which keeps the edge parity.
    assign edge_now = sample_edge - {cur.count, 1'b0};

    // book the check on the tap of SWEEP_LAG clocks earlier, worked out a clock ahead
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) check_tap <= '0;
      else           check_tap <= 7'((cur.step + 9'd1 - SWEEP_LAG) >> 1);
    end

    // from SWEEP_LAG on
    assign checking = cur.step[8:3] != '0 || cur.step[2:1] == 2'b11;

    // at least SETTLE_CYCLES since the lane or its tap changed, below the time-out
    assign settled = cur.step[5:3] != '0;

    // The sweep spans less than one unit interval, so the failing taps form
    // one region at most. The lane settles at the centre of the wider side.
    always_comb begin
      lower = cur.seen_bad && cur.first_bad >= 7'd127 - cur.last_bad;
      if (!cur.seen_bad) centre = 7'd64;
      else if (lower)    centre = cur.first_bad >> 1;
      else               centre = 7'd64 + 7'((8'(cur.last_bad) + 8'd1) >> 1);
    end

    // Register the slow terms of the next state. Each is used a clock or more
    // after its inputs last changed, and like the window it is rebuilt from
    // this copy's vote every clock.
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        lower_q      <= 1'b0;
        centre_q     <= '0;
        edge_fault_q <= 1'b0;
        fault_here_q <= 1'b0;
        last_lane_q  <= 1'b0;
        any_fault_q  <= 1'b0;
        idle_bad_q   <= 1'b0;
      end else begin
        lower_q      <= lower;
        centre_q     <= centre;
        edge_fault_q <= lower && cur.first_bad == 7'd0;
        fault_here_q <= |(cur.lane_fault & selected);
        last_lane_q  <= cur.lane == LANE_BITS'(FC);
        any_fault_q  <= cur.lane_fault != '0;
        idle_bad_q   <= idle_valid[k] && idle_error[k] != '0;
      end
    end

    assign target = override_enable ? picked_tap : centre_q;

    // the search counts lanes from 0 to FC - 1 and the run from 0, so single bits decide
    assign last_data_lane = (cur.lane & LANE_BITS'(FC - 1)) == LANE_BITS'(FC - 1);
    assign idle_done      = (cur.idle_run & IDLE_END) == IDLE_END || reached(cur.step, IDLE_TIMEOUT);

    always_comb begin
      control_expected = (cur.beat == 2'd0) ? 2'b11 : 2'b00;
      control_error    = beat[k][FC] != control_expected;
    end

    // Work out the step count and the lane number as short sums of terms,
    // apart from the phase case below, because they sit on the longest paths.
    always_comb begin
      search      = in_phase(cur.phase, P_SETTLE) && !cur.idle_seen;
      search_skip = search && !idle_done && cur.idle_run[4:3] != '0 && !sample_valid;
      move_done   = in_phase(cur.phase, P_UP | P_DOWN) && reached(cur.step, MOVE_END);
      lane_done   = (move_done && override_enable)
                 || (in_phase(cur.phase, P_MEASURE) && settled && (fault_here_q || sample_valid))
                 || (in_phase(cur.phase, P_SLIP) && settled && sample_valid);

      lane_zero = in_phase(cur.phase, P_LOAD | P_FAIL) || (search && idle_done)
               || (search_skip && last_data_lane) || (lane_done && last_lane_q);
      lane_up   = (search_skip && !last_data_lane) || (lane_done && !last_lane_q);

      step_zero = (in_phase(cur.phase, P_LOAD) && reached(cur.step, 9'd2))
               || (search && idle_done)
               || (in_phase(cur.phase, P_SETTLE) && cur.idle_seen && reached(cur.step, SETTLE_CYCLES))
               || (in_phase(cur.phase, P_SWEEP) && reached(cur.step, SWEEP_END))
               || (in_phase(cur.phase, P_PICK) && cur.step != 9'd0 && lower_q)
               || move_done || lane_done
               || (in_phase(cur.phase, P_LOCK_WAIT) && reached(cur.step, SETTLE_CYCLES))
               || (in_phase(cur.phase, P_LOCK_FIND) && beat[k][FC] == 2'b11)
               || (in_phase(cur.phase, P_RUN) && train_start)
               || in_phase(cur.phase, P_CUT | P_FAIL);
      step_one   = in_phase(cur.phase, P_PICK) && cur.step == 9'd0;
      step_down  = in_phase(cur.phase, P_PICK) && cur.step != 9'd0 && !lower_q;
      step_up    = in_phase(cur.phase, P_RELOAD) && reached(cur.step, 9'd2);
      step_count = in_phase(cur.phase, P_LOAD | P_SETTLE | P_SWEEP | P_RELOAD | P_UP | P_DOWN | P_MEASURE
                                     | P_SLIP | P_LOCK_WAIT | P_LOCK_FIND | P_LOCK_CHECK);
    end

    always_comb begin
      nxt        = cur;
      nxt.count  = cur.count + 2'd1;
      write_tap  = 1'b0;
      write_slip = 1'b0;
      set_fault  = 1'b0;
      tap_value  = target;
      slip_value = override_enable ? picked_slip : edge_now - cur.first;

      unique case (1'b1)
        // reset every delay cell and the results
        in_phase(cur.phase, P_LOAD): begin
          nxt.occupied   = '0;
          nxt.lane_fault = '0;
          nxt.idle_seen  = 1'b0;
          nxt.idle_run   = '0;
          if (reached(cur.step, 9'd2)) nxt.phase = override_enable ? P_RELOAD : P_SETTLE;
        end

        // let the lane's window fill at tap 0
        in_phase(cur.phase, P_SETTLE): begin
          nxt.seen_bad  = 1'b0;
          nxt.first_bad = '0;
          nxt.last_bad  = '0;
          if (!cur.idle_seen) begin
            // try the data lanes in turn until one shows idle frames
            nxt.idle_run = cur.idle_run + 5'd1;
            if (idle_done)        nxt.idle_seen = 1'b1;
            else if (search_skip) nxt.idle_run  = '0;
          end else if (reached(cur.step, SETTLE_CYCLES)) begin
            nxt.phase = P_SWEEP;
          end
        end

        // step through every tap and note the first and last failing one
        in_phase(cur.phase, P_SWEEP): begin
          if (checking && !sample_valid) begin
            if (!cur.seen_bad) nxt.first_bad = check_tap;
            nxt.last_bad = check_tap;
            nxt.seen_bad = 1'b1;
          end
          if (reached(cur.step, SWEEP_END)) begin
            set_fault = !picked_cflag;
            nxt.phase = P_PICK;
          end
        end

        // Store the tap a clock later, then reach it the short way: down from
        // tap 127, or up from a reload.
        in_phase(cur.phase, P_PICK): begin
          if (cur.step != 9'd0) begin
            write_tap = 1'b1;
            set_fault = edge_fault_q;
            nxt.phase = lower_q ? P_RELOAD : P_DOWN;
          end
        end

        // an override goes straight here and is stored once picked
        in_phase(cur.phase, P_RELOAD): begin
          if (reached(cur.step, 9'd2)) begin
            write_tap  = override_enable;
            write_slip = override_enable;
            nxt.phase = P_UP;
          end
        end

        // Move on every odd step up to MOVE_END. The start leaves room for
        // exactly the moves needed.
        in_phase(cur.phase, P_UP | P_DOWN): begin
          if (reached(cur.step, MOVE_END)) begin
            if (!override_enable) begin
              nxt.phase = P_MEASURE;
            end else if (last_lane_q) begin
              nxt.phase = P_LOCK_WAIT;
            end else begin
              nxt.phase = P_RELOAD;
            end
          end
        end

        // note the lane's pattern edge at its tap, then go on to the next lane
        in_phase(cur.phase, P_MEASURE): begin
          if (settled && (fault_here_q || sample_valid)) begin
            if (!fault_here_q) nxt.occupied[edge_now] = 1'b1;
            if (last_lane_q) begin
              nxt.phase = any_fault_q ? P_FAIL : P_CUT;
            end else begin
              nxt.phase = P_SETTLE;
            end
          end else if (reached(cur.step, PHASE_TIMEOUT)) begin
            nxt.phase = P_FAIL;
          end
        end

        in_phase(cur.phase, P_CUT): begin
          nxt.first = CUT_TABLE[3 * cur.occupied +: 3];
          nxt.phase = P_SLIP;
        end

        // measure every lane again and store its slip from the cut
        in_phase(cur.phase, P_SLIP): begin
          if (settled && sample_valid) begin
            write_slip = 1'b1;
            if (last_lane_q) nxt.phase = P_LOCK_WAIT;
          end else if (reached(cur.step, PHASE_TIMEOUT)) begin
            nxt.phase = P_FAIL;
          end
        end

        in_phase(cur.phase, P_LOCK_WAIT): begin
          if (reached(cur.step, SETTLE_CYCLES)) nxt.phase = P_LOCK_FIND;
        end

        // find frame control and hold the beat count from there
        in_phase(cur.phase, P_LOCK_FIND): begin
          if (beat[k][FC] == 2'b11) begin
            nxt.beat  = 2'd1;
            nxt.phase = P_LOCK_CHECK;
          end else if (reached(cur.step, PHASE_TIMEOUT)) begin
            nxt.phase = P_FAIL;
          end
        end

        in_phase(cur.phase, P_LOCK_CHECK): begin
          nxt.beat = cur.beat + 2'd1;
          if (control_error || (idle_bad_q && !override_enable)) begin
            nxt.phase = P_FAIL;
          end else if (reached(cur.step, LOCK_CYCLES)) begin
            nxt.failed = 1'b0;
            nxt.phase  = P_RUN;
          end
        end

        // mark lanes with errors in traffic
        in_phase(cur.phase, P_RUN): begin
          nxt.beat       = cur.beat + 2'd1;
          nxt.lane_fault = cur.lane_fault | error_event[k];
          if (train_start) nxt.phase = P_LOAD;
        end

        in_phase(cur.phase, P_FAIL): begin
          nxt.failed = 1'b1;
          if (cur.attempts != 8'hff) nxt.attempts = cur.attempts + 8'd1;
          nxt.phase = P_LOAD;
        end

        default: nxt.phase = P_FAIL;
      endcase

      if (step_zero)       nxt.step = '0;
      else if (step_one)   nxt.step = 9'd1;
      else if (step_down)  nxt.step = {1'b0, target, 1'b0};
      else if (step_up)    nxt.step = {1'b0, ~target, 1'b0};
      else if (step_count) nxt.step = cur.step + 9'd1;

      if (lane_zero)    nxt.lane = '0;
      else if (lane_up) nxt.lane = cur.lane + LANE_BITS'(1);

      if (set_fault) nxt.lane_fault = cur.lane_fault | selected;
      tap_write  = write_tap ? selected : '0;
      slip_write = write_slip ? selected : '0;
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

  always_comb
    for (int l = 0; l < LANES; l++) parity_bad[l] = ^{errors[l], errors_parity[l]};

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
        end else if (counted[l] && errors[l] != 8'hff) begin
          errors[l]        <= errors[l] + 8'd1;
          errors_parity[l] <= ^(errors[l] + 8'd1);
        end
      end
    end
  end

  // drive the delay cells from registers to keep MOVE free of voter glitches
  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      delay_loadn     <= '0;
      delay_move      <= '0;
      delay_direction <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic selected;
        selected           = status.lane == LANE_BITS'(l);
        delay_loadn[l]     <= !(in_phase(status.phase, P_LOAD) || (selected && in_phase(status.phase, P_RELOAD)));
        delay_move[l]      <= selected && status.step[0]
                              && ((in_phase(status.phase, P_SWEEP) && status.step < 9'd254)
                                  || in_phase(status.phase, P_UP) || in_phase(status.phase, P_DOWN));
        delay_direction[l] <= selected && in_phase(status.phase, P_DOWN);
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
  assign vote_mismatch     = |mismatch | |tap_mismatch | |slip_mismatch | |parity_bad;

endmodule
