// Parallel lane training, reference for the serial module's test
module lane_training #(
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

  localparam int FC = LANES - 1;

  // training pattern per unit interval, edge 0 in bit 0
  localparam logic [7:0] DATA_PATTERN    = 8'h8b;
  localparam logic [7:0] CONTROL_PATTERN = 8'h03;

  localparam logic [5:0] SETTLE_CYCLES = 6'd8;
  localparam logic [5:0] CHECK_CYCLES  = 6'd16;
  localparam logic [5:0] LOCK_CYCLES   = 6'd32;
  localparam logic [5:0] PHASE_TIMEOUT = 6'd63;

  typedef enum logic [3:0] {
    P_LOAD        = 4'd0,
    P_SETTLE      = 4'd1,
    P_CHECK       = 4'd2,
    P_STEP        = 4'd3,
    P_CENTRE_PICK = 4'd4,
    P_CENTRE_LOAD = 4'd5,
    P_CENTRE_MOVE = 4'd6,
    P_SLIP_WAIT   = 4'd7,
    P_SLIP_PHASE  = 4'd8,
    P_SLIP_CUT    = 4'd9,
    P_SLIP_SET    = 4'd10,
    P_LOCK_WAIT   = 4'd11,
    P_LOCK_FIND   = 4'd12,
    P_LOCK_CHECK  = 4'd13,
    P_RUN         = 4'd14,
    P_FAIL        = 4'd15
  } phase_t;

  typedef struct packed {
    phase_t                  phase;
    logic [6:0]              tap;
    logic [5:0]              timer;
    logic [1:0]              beat;
    logic                    load;
    logic [LANES-1:0]        move;
    logic                    failed;
    logic [7:0]              attempts;
    logic [7:0]              occupied;
    logic [2:0]              first;
    logic [LANES-1:0]        tap_bad;
    logic [LANES-1:0]        seen_bad;
    logic [LANES-1:0][6:0]   first_bad;
    logic [LANES-1:0][6:0]   last_bad;
    // one tap per lane, as in the DSSC detector DAQ firmware paper, section III-C
    logic [LANES-1:0][6:0]   lane_tap;
    logic [LANES-1:0][2:0]   lane_slip;
    logic [LANES-1:0][7:0]   lane_errors;
    logic [LANES-1:0]        lane_fault;
  } state_t;

  localparam int W = $bits(state_t);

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

  logic [2:0][W-1:0] copy_q;
  // only some fields are reported
  /* verilator lint_off UNUSEDSIGNAL */
  state_t            status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]        mismatch;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    state_t             cur;
    state_t             nxt;
    logic [LANES-1:0]   lane_valid;
    logic [LANES-1:0][2:0] lane_edge;
    logic               edges_ready;
    logic [7:0]         edges_occupied;
    logic [LANES-1:0][2:0] edges;
    logic [2:0]         cut;
    logic [1:0]         control_expected;
    logic               control_error;

    tmr_reg #(.WIDTH(W)) copy (
      .clk(trace_clk), .rst(trace_rst),
      .copy_a(copy_q[(k + 1) % 3]), .copy_b(copy_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(copy_q[k]), .voted(cur), .mismatch(mismatch[k]));

    if (k == 0) begin : gen_status
      assign status = cur;
    end

    // Check every lane against its idle pattern and register the result. This
    // copy's history feeds only this copy, so the registers stay triplicated.
    // A result is one clock old, which shifts every lane's edge alike and
    // leaves the slips unchanged.
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        lane_valid <= '0;
        lane_edge  <= '0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          logic [3:0] found;
          found = lane_phase(history[k][l], (l == FC) ? CONTROL_PATTERN : DATA_PATTERN);
          lane_valid[l] <= found[3];
          lane_edge[l]  <= found[2:0];
        end
      end
    end

    // note, a clock later again, whether every working lane matched and where its edges lie
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        edges_ready    <= 1'b0;
        edges_occupied <= '0;
        edges          <= '0;
      end else begin
        edges_ready    <= &(lane_valid | cur.lane_fault);
        edges          <= lane_edge;
        edges_occupied <= '0;
        for (int l = 0; l < LANES; l++)
          if (!cur.lane_fault[l]) edges_occupied[lane_edge[l]] <= 1'b1;
      end
    end

    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) cut <= '0;
      else           cut <= CUT_TABLE[3 * cur.occupied +: 3];
    end

    always_comb begin
      control_expected = (cur.beat == 2'd0) ? 2'b11 : 2'b00;
      control_error    = beat[k][FC] != control_expected;
    end

    always_comb begin

      nxt      = cur;
      nxt.load = 1'b0;
      nxt.move = '0;

      unique case (cur.phase)
        // reset every delay cell and the sweep results
        P_LOAD: begin
          nxt.load        = 1'b1;
          nxt.tap         = '0;
          nxt.tap_bad     = '0;
          nxt.seen_bad    = '0;
          nxt.first_bad   = '0;
          nxt.last_bad    = '0;
          nxt.lane_errors = '0;
          nxt.lane_fault  = '0;
          nxt.timer       = cur.timer + 6'd1;
          if (cur.timer == 6'd2) begin
            nxt.timer = '0;
            nxt.phase = override_enable ? P_CENTRE_LOAD : P_SETTLE;
          end
        end

        // let the new tap reach the history
        P_SETTLE: begin
          nxt.timer = cur.timer + 6'd1;
          if (cur.timer == SETTLE_CYCLES) begin
            nxt.timer = '0;
            nxt.phase = P_CHECK;
          end
        end

        // look for pattern errors at this tap
        P_CHECK: begin
          nxt.tap_bad = cur.tap_bad | ~lane_valid;
          nxt.timer   = cur.timer + 6'd1;
          if (cur.timer == CHECK_CYCLES - 6'd1) begin
            nxt.timer = '0;
            nxt.phase = P_STEP;
          end
        end

        // note the first and last failing tap of each lane, then step
        P_STEP: begin
          for (int l = 0; l < LANES; l++) begin
            if (cur.tap_bad[l]) begin
              if (!cur.seen_bad[l]) nxt.first_bad[l] = cur.tap;
              nxt.last_bad[l] = cur.tap;
              nxt.seen_bad[l] = 1'b1;
            end
          end
          nxt.tap_bad = '0;
          if (cur.tap == 7'd127) begin
            nxt.lane_fault = cur.lane_fault | ~delay_cflag;
            nxt.phase      = P_CENTRE_PICK;
          end else begin
            nxt.move  = '1;
            nxt.tap   = cur.tap + 7'd1;
            nxt.phase = P_SETTLE;
          end
        end

        // The sweep spans less than one unit interval, so the failing taps form
        // one region at most. Each lane settles at the centre of the wider side,
        // and tap_bad marks the lanes whose lower side is wider.
        P_CENTRE_PICK: begin
          for (int l = 0; l < LANES; l++)
            nxt.tap_bad[l] = cur.first_bad[l] >= 7'd127 - cur.last_bad[l];
          nxt.phase = P_CENTRE_LOAD;
        end

        P_CENTRE_LOAD: begin
          nxt.load    = 1'b1;
          nxt.tap     = '0;
          nxt.timer   = '0;
          nxt.tap_bad = '0;
          for (int l = 0; l < LANES; l++) begin
            if (override_enable) begin
              nxt.lane_tap[l] = override_tap[l];
            end else if (!cur.seen_bad[l]) begin
              nxt.lane_tap[l] = 7'd64;
            end else if (cur.tap_bad[l]) begin
              nxt.lane_tap[l] = cur.first_bad[l] >> 1;
              if (cur.first_bad[l] == 7'd0) nxt.lane_fault[l] = 1'b1;
            end else begin
              nxt.lane_tap[l] = 7'd64 + 7'((8'(cur.last_bad[l]) + 8'd1) >> 1);
            end
          end
          nxt.phase = P_CENTRE_MOVE;
        end

        P_CENTRE_MOVE: begin
          nxt.timer = {5'd0, ~cur.timer[0]};
          if (!cur.timer[0]) begin
            for (int l = 0; l < LANES; l++)
              nxt.move[l] = cur.tap < cur.lane_tap[l];
          end else begin
            nxt.tap = cur.tap + 7'd1;
            if (cur.tap == 7'd127) begin
              nxt.timer = '0;
              nxt.phase = P_SLIP_WAIT;
            end
          end
        end

        P_SLIP_WAIT: begin
          nxt.timer = cur.timer + 6'd1;
          if (cur.timer == SETTLE_CYCLES) begin
            nxt.timer = '0;
            if (override_enable) begin
              nxt.lane_slip = override_slip;
              nxt.phase     = P_LOCK_WAIT;
            end else if (cur.lane_fault != '0) begin
              nxt.phase = P_FAIL;
            end else begin
              nxt.phase = P_SLIP_PHASE;
            end
          end
        end

        // note every lane's pattern edge in the same cycle
        P_SLIP_PHASE: begin
          nxt.timer = cur.timer + 6'd1;
          if (edges_ready && cur.timer != 6'd0) begin
            nxt.lane_slip = edges;
            nxt.occupied  = edges_occupied;
            nxt.timer     = '0;
            nxt.phase     = P_SLIP_CUT;
          end else if (cur.timer == PHASE_TIMEOUT) begin
            nxt.phase = P_FAIL;
          end
        end

        // take the cut worked out from the occupied edges a clock earlier
        P_SLIP_CUT: begin
          nxt.timer = cur.timer + 6'd1;
          if (cur.timer == 6'd1) begin
            nxt.first = cut;
            nxt.timer = '0;
            nxt.phase = P_SLIP_SET;
          end
        end

        P_SLIP_SET: begin
          for (int l = 0; l < LANES; l++)
            nxt.lane_slip[l] = cur.lane_slip[l] - cur.first;
          nxt.phase = P_LOCK_WAIT;
        end

        P_LOCK_WAIT: begin
          nxt.timer = cur.timer + 6'd1;
          if (cur.timer == SETTLE_CYCLES) begin
            nxt.timer = '0;
            nxt.phase = P_LOCK_FIND;
          end
        end

        // find frame control and hold the beat count from there
        P_LOCK_FIND: begin
          nxt.timer = cur.timer + 6'd1;
          if (beat[k][FC] == 2'b11) begin
            nxt.beat  = 2'd1;
            nxt.timer = '0;
            nxt.phase = P_LOCK_CHECK;
          end else if (cur.timer == PHASE_TIMEOUT) begin
            nxt.phase = P_FAIL;
          end
        end

        P_LOCK_CHECK: begin
          nxt.beat  = cur.beat + 2'd1;
          nxt.timer = cur.timer + 6'd1;
          if (control_error || (idle_valid[k] && idle_error[k] != '0 && !override_enable)) begin
            nxt.phase = P_FAIL;
          end else if (cur.timer == LOCK_CYCLES) begin
            nxt.failed = 1'b0;
            nxt.phase  = P_RUN;
          end
        end

        // count lane errors in traffic
        P_RUN: begin
          nxt.beat = cur.beat + 2'd1;
          if (control_error) begin
            nxt.lane_fault[FC] = 1'b1;
            if (cur.lane_errors[FC] != 8'hff) nxt.lane_errors[FC] = cur.lane_errors[FC] + 8'd1;
          end
          if (idle_valid[k]) begin
            for (int l = 0; l < LANES - 1; l++) begin
              if (idle_error[k][l]) begin
                nxt.lane_fault[l] = 1'b1;
                if (cur.lane_errors[l] != 8'hff) nxt.lane_errors[l] = cur.lane_errors[l] + 8'd1;
              end
            end
          end
          if (train_start) begin
            nxt.timer = '0;
            nxt.phase = P_LOAD;
          end
        end

        P_FAIL: begin
          nxt.failed = 1'b1;
          if (cur.attempts != 8'hff) nxt.attempts = cur.attempts + 8'd1;
          nxt.timer = '0;
          nxt.phase = P_LOAD;
        end

        default: nxt.phase = P_FAIL;
      endcase
    end

    assign slip[k]       = cur.lane_slip;
    assign beat_index[k] = cur.beat;
    assign aligned[k]    = cur.phase == P_LOCK_CHECK || cur.phase == P_RUN;
    assign running[k]    = cur.phase == P_RUN;
  end

  // drive the delay cells from registers to keep MOVE free of voter glitches
  always_ff @(posedge trace_clk or posedge trace_rst) begin
    if (trace_rst) begin
      delay_loadn <= '0;
      delay_move  <= '0;
    end else begin
      delay_loadn <= {LANES{~status.load}};
      delay_move  <= status.move;
    end
  end

  assign delay_direction = '0;

  assign lane_tap          = status.lane_tap;
  assign lane_slip         = status.lane_slip;
  assign lane_errors       = status.lane_errors;
  assign lane_fault        = status.lane_fault;
  assign trained           = status.phase == P_RUN;
  assign training_failed   = status.failed;
  assign training_attempts = status.attempts;
  assign vote_mismatch     = |mismatch;

endmodule
