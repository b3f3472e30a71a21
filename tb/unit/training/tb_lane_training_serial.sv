// Serial lane training testbench
`timescale 1ps / 1ps
module tb_lane_training_serial;

  localparam int LANES         = 17;
  localparam int FC            = LANES - 1;
  localparam int UI_PS         = 5000;
  localparam int JITTER_PS     = 200;
  localparam int TAP_PS        = 25;
  localparam int EYE_MARGIN_PS = 500;
  localparam int LIMIT_CYCLES  = 8000;
  localparam int TRAFFIC_CYCLES = 150;
  localparam int IDLE_TIMEOUT  = 511;

  // idle pattern over the 8 edges of a frame
  localparam logic [7:0] DATA_EDGES    = 8'b1000_1011;
  localparam logic [7:0] CONTROL_EDGES = 8'b0000_0011;

  // clock and resets
  // The reference keeps its own reset. The serial unit's trace reset also
  // follows a reset by register and a clock loss, and its settings reset
  // follows a clock loss only. +plant_setting_reset ties the settings reset
  // to every trace reset, which must fail the reset-by-register test.
  logic trace_clk = 1'b0;
  logic por       = 1'b1;
  logic register_reset = 1'b0;
  logic clock_loss     = 1'b0;
  logic plant_setting_reset;
  logic reference_rst;
  logic trace_rst;
  logic setting_rst;

  initial plant_setting_reset = $test$plusargs("plant_setting_reset");

  always #5000 trace_clk = ~trace_clk;

  reset_sync reference_reset (.clk(trace_clk), .rst_in(por), .rst_out(reference_rst));
  reset_sync trace_reset (.clk(trace_clk), .rst_in(por | register_reset | clock_loss), .rst_out(trace_rst));
  reset_sync setting_reset (.clk(trace_clk), .rst_in(por | clock_loss | (plant_setting_reset & register_reset)),
                            .rst_out(setting_rst));

  // seeded generator, so that a run can be repeated
  int unsigned rng_state = 32'd1;

  function automatic int unsigned next_random();
    rng_state = rng_state * 32'd1664525 + 32'd1013904223;
    return rng_state >> 8;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // processor side: idle frames on every lane, each lane with its own skew
  int               skew [LANES];
  int               tx_edge = 0;
  logic [LANES-1:0] tx_value = '0;
  logic [LANES-1:0] lane_pin = '0;
  int               lane_force = -1;
  logic             traffic = 1'b0;
  logic [15:0]      traffic_recent = '0;

  // note recent traffic, so that the idle check skips bits still in the lanes
  always @(posedge trace_clk) traffic_recent <= {traffic_recent[14:0], traffic};

  task automatic arrive(input int lane, input logic value);
    int late;
    late = skew[lane] + JITTER_PS + random_range(-JITTER_PS, JITTER_PS);
    fork
      automatic int   late_lane  = lane;
      automatic logic late_value = value;
      automatic int   late_ps    = late;
      begin
        #(late_ps);
        lane_pin[late_lane] = late_value;
      end
    join_none
  endtask

  task automatic launch();
    logic [LANES-1:0] next;
    next = {CONTROL_EDGES[tx_edge], {(LANES - 1){DATA_EDGES[tx_edge]}}};
    if (traffic) next[LANES-2:0] = (LANES - 1)'(next_random());
    if (lane_force >= 0) next[lane_force] = ~next[lane_force];
    for (int l = 0; l < LANES; l++)
      if (next[l] != tx_value[l]) arrive(l, next[l]);
    tx_value = next;
    tx_edge  = (tx_edge + 1) % 8;
  endtask

  always @(posedge trace_clk) launch();
  always @(negedge trace_clk) launch();

  // The reference and the serial unit each get their own delay cells and
  // lane sampling, fed from the same pins.
  logic [1:0][LANES-1:0]            delayed;
  logic [1:0][LANES-1:0]            delay_loadn;
  logic [1:0][LANES-1:0]            delay_move;
  logic [1:0][LANES-1:0]            delay_direction;
  logic [1:0][LANES-1:0]            delay_cflag;
  logic [1:0][2:0][LANES-1:0][2:0]  slip;
  logic [1:0][2:0][LANES-1:0][9:0]  history;
  logic [1:0][2:0][LANES-1:0][1:0]  beat;
  logic [1:0][2:0]                  idle_valid;
  logic [1:0][2:0][LANES-2:0]       idle_error;
  logic [1:0][2:0][1:0]             beat_index;
  logic [1:0][2:0]                  aligned;
  logic [1:0][2:0]                  running;
  logic [1:0][LANES-1:0][6:0]       lane_tap;
  logic [1:0][LANES-1:0][2:0]       lane_slip;
  logic [1:0][LANES-1:0][7:0]       lane_errors;
  logic [1:0][LANES-1:0]            lane_fault;
  logic [1:0]                       trained;
  logic [1:0]                       training_failed;
  logic [1:0][7:0]                  training_attempts;
  logic [1:0]                       vote_mismatch;
  logic [1:0]                       train_start = '0;
  logic                             override_enable = 1'b0;
  logic [LANES-1:0][6:0]            override_tap = '0;
  logic [LANES-1:0][2:0]            override_slip = '0;

  int delay_tap [2][LANES];

  logic [1:0] unit_rst;

  assign unit_rst = {trace_rst, reference_rst};

  for (genvar u = 0; u < 2; u++) begin : gen_unit
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(lane_pin[l]), .LOADN(delay_loadn[u][l]), .MOVE(delay_move[u][l]),
        .DIRECTION(delay_direction[u][l]), .Z(delayed[u][l]), .CFLAG(delay_cflag[u][l]));
      assign delay_tap[u][l] = delay.tap;
    end

    capture_lanes #(.LANES(LANES)) lanes (
      .trace_clk, .trace_rst(unit_rst[u]), .lane_delayed(delayed[u]), .slip(slip[u]),
      .history(history[u]), .beat(beat[u]));

    // idle check on every beat outside traffic, as frame assembly does on idle frames
    for (genvar k = 0; k < 3; k++) begin : gen_idle
      always_comb begin
        idle_valid[u][k] = aligned[u][k] && !traffic && traffic_recent == '0;
        for (int l = 0; l < LANES - 1; l++)
          idle_error[u][k][l] = beat[u][k][l] != {DATA_EDGES[2 * beat_index[u][k]], DATA_EDGES[2 * beat_index[u][k] + 1]};
      end
    end
  end

  lane_training #(.LANES(LANES)) reference (
    .trace_clk, .trace_rst(reference_rst), .history(history[0]), .beat(beat[0]),
    .idle_valid(idle_valid[0]), .idle_error(idle_error[0]),
    .delay_loadn(delay_loadn[0]), .delay_move(delay_move[0]),
    .delay_direction(delay_direction[0]), .delay_cflag(delay_cflag[0]),
    .train_start(train_start[0]), .override_enable(1'b0), .override_tap, .override_slip,
    .slip(slip[0]), .beat_index(beat_index[0]), .aligned(aligned[0]), .running(running[0]),
    .lane_tap(lane_tap[0]), .lane_slip(lane_slip[0]), .lane_errors(lane_errors[0]),
    .lane_fault(lane_fault[0]), .trained(trained[0]), .training_failed(training_failed[0]),
    .training_attempts(training_attempts[0]), .vote_mismatch(vote_mismatch[0]));

  lane_training_serial #(.LANES(LANES)) dut (
    .trace_clk, .trace_rst, .setting_rst({3{setting_rst}}), .history(history[1]), .beat(beat[1]),
    .idle_valid(idle_valid[1]), .idle_error(idle_error[1]),
    .delay_loadn(delay_loadn[1]), .delay_move(delay_move[1]),
    .delay_direction(delay_direction[1]), .delay_cflag(delay_cflag[1]),
    .train_start(train_start[1]), .override_enable, .override_tap, .override_slip,
    .slip(slip[1]), .beat_index(beat_index[1]), .aligned(aligned[1]), .running(running[1]),
    .lane_tap(lane_tap[1]), .lane_slip(lane_slip[1]), .lane_errors(lane_errors[1]),
    .lane_fault(lane_fault[1]), .trained(trained[1]), .training_failed(training_failed[1]),
    .training_attempts(training_attempts[1]), .vote_mismatch(vote_mismatch[1]));

  // print the serial unit's phases with +trace
  logic trace_phases = 1'b0;
  initial trace_phases = $test$plusargs("trace");

  always @(posedge trace_clk)
    if (trace_phases && dut.status.phase != $past(dut.status.phase))
      $display("%0t serial phase %h lane %0d step %0d first_bad %0d last_bad %0d seen %0d occupied %b",
               $time, dut.status.phase, dut.status.lane, dut.status.step, dut.status.first_bad,
               dut.status.last_bad, dut.status.seen_bad, dut.status.occupied);

  // The serial unit decides in the first clock of a step and applies the
  // decision in the second, with terms registered from the vote. Check in
  // every copy that each one equals the live value when it is applied.
  int   early_terms = 0;
  logic reset_seen  = 1'b0;

  // the registers hold no state before the first reset
  always @(posedge trace_clk) if (trace_rst) reset_seen <= 1'b1;

  for (genvar k = 0; k < 3; k++) begin : gen_early
    always @(posedge trace_clk) begin
      if (!trace_rst && reset_seen) begin
        if (dut.gen_copy[k].act.handoff && !override_enable
            && (dut.gen_copy[k].centre_q != dut.gen_copy[k].centre || dut.gen_copy[k].lower_q != dut.gen_copy[k].lower))
          early_terms++;
        if (dut.gen_copy[k].act.handoff && override_enable
            && (dut.picked_tap != override_tap[dut.gen_copy[k].cur.lane]
                || dut.picked_slip != override_slip[dut.gen_copy[k].cur.lane]))
          early_terms++;
        if ((dut.gen_copy[k].act.handoff || dut.gen_copy[k].act.set_fault || dut.gen_copy[k].act.write_slip)
            && dut.gen_copy[k].window_lane != 17'(1) << dut.gen_copy[k].cur.lane)
          early_terms++;
        if (dut.gen_copy[k].act.bad && dut.gen_copy[k].check_tap != 7'(dut.gen_copy[k].cur.step - 8'd4))
          early_terms++;
        if (!dut.gen_copy[k].cur.half && dut.gen_copy[k].last_lane_q != (dut.gen_copy[k].cur.lane == 5'(FC))
            && ((dut.gen_copy[k].settled && (dut.gen_copy[k].cur.phase == dut.P_MEASURE
                                             || dut.gen_copy[k].cur.phase == dut.P_SLIP))
                || (dut.gen_copy[k].mover_idle_q && dut.gen_copy[k].cur.phase == dut.P_PICK)))
          early_terms++;
        if (dut.gen_copy[k].act != '0 && !dut.gen_copy[k].cur.half)
          early_terms++;
        if (!dut.gen_copy[k].cur.half
            && dut.gen_copy[k].mover_idle_q != (!dut.gen_copy[k].cur.move_start && dut.gen_copy[k].cur.move_left == 7'd0))
          early_terms++;
        if (!dut.gen_copy[k].cur.half && dut.gen_copy[k].cur.phase == dut.P_SETTLE && !dut.gen_copy[k].cur.idle_seen
            && dut.gen_copy[k].timeout_q != (dut.gen_copy[k].cur.step == 8'd255))
          early_terms++;
      end
    end
  end

  // Count what would disturb the kept settings: a LOADN or MOVE pulse at any
  // delay cell, and every clock of the serial unit in a training phase.
  logic watch_cells = 1'b0;
  int   cell_loads  = 0;
  int   cell_moves  = 0;
  int   train_steps = 0;

  always @(posedge trace_clk) begin
    if (watch_cells) begin
      if (delay_loadn[1] != '1) cell_loads++;
      if (delay_move[1] != '0) cell_moves++;
      if (dut.status.phase == dut.P_SETTLE || dut.status.phase == dut.P_SWEEP || dut.status.phase == dut.P_PICK
          || dut.status.phase == dut.P_MEASURE || dut.status.phase == dut.P_SLIP)
        train_steps++;
    end
  end

  // bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int errors_at_start;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) $display("%0t ERROR %s", $time, message);
  endtask

  task automatic begin_test(input string name);
    errors_at_start = errors;
    $display("%0t test: %s", $time, name);
  endtask

  task automatic end_test(input string name);
    if (errors == errors_at_start) begin
      passed++;
      $display("%0t pass: %s", $time, name);
    end else begin
      failed++;
      $display("%0t FAIL: %s (%0d errors)", $time, name, errors - errors_at_start);
    end
  endtask

  // distinct skews from 0 to 20 ns in a random lane order
  task automatic new_skews();
    int order [LANES];
    int pick;
    int swap;
    for (int l = 0; l < LANES; l++) order[l] = l;
    for (int l = LANES - 1; l > 0; l--) begin
      pick        = random_range(0, l);
      swap        = order[l];
      order[l]    = order[pick];
      order[pick] = swap;
    end
    for (int l = 0; l < LANES; l++) skew[l] = order[l] * 1180 + random_range(0, 900);
  endtask

  // distance in ps from a lane's sample point to the centre of its nearest edge zone
  function automatic int eye_distance(input int lane, input int tap);
    int offset;
    offset = (skew[lane] + JITTER_PS + tap * TAP_PS) % UI_PS;
    return offset < UI_PS / 2 ? offset : UI_PS - offset;
  endfunction

  // count clocks until a unit reports trained
  task automatic wait_trained(input int unit, input int limit, output int cycles);
    cycles = 0;
    while (!trained[unit] && cycles < limit) begin
      @(posedge trace_clk);
      cycles++;
    end
  endtask

  // watch the beats of every copy against the idle pattern
  task automatic check_alignment(input int unit, input string name);
    int bad;
    bad = 0;
    repeat (64) begin
      @(posedge trace_clk);
      #1;
      for (int k = 0; k < 3; k++) begin
        if (running[unit][k] !== 1'b1) bad++;
        for (int l = 0; l < LANES; l++) begin
          logic [1:0] expected;
          if (l == FC) expected = beat_index[unit][k] == 2'd0 ? 2'b11 : 2'b00;
          else expected = {DATA_EDGES[2 * beat_index[unit][k]], DATA_EDGES[2 * beat_index[unit][k] + 1]};
          if (beat[unit][k][l] !== expected) bad++;
        end
      end
    end
    if (bad != 0) fail($sformatf("%s: %0d misaligned beats or copies not running", name, bad));
  endtask

  // train both units on the current skews and compare their results
  task automatic train_and_compare(input string name, input logic from_reset);
    int cycles [2];
    if (!from_reset) begin
      @(posedge trace_clk);
      train_start = 2'b11;
      @(posedge trace_clk);
      train_start = 2'b00;
      repeat (4) @(posedge trace_clk);
      if (trained != 2'b00) fail($sformatf("%s: training did not restart", name));
    end
    fork
      wait_trained(0, 4 * LIMIT_CYCLES, cycles[0]);
      wait_trained(1, 4 * LIMIT_CYCLES, cycles[1]);
    join
    $display("  reference trained after %0d clocks, serial after %0d clocks (%0d.%02d us)",
             cycles[0], cycles[1], cycles[1] / 100, cycles[1] % 100);
    if (!trained[0]) fail($sformatf("%s: reference did not train", name));
    if (!trained[1]) fail($sformatf("%s: serial unit did not train", name));
    if (cycles[1] > LIMIT_CYCLES) fail($sformatf("%s: serial training took %0d clocks", name, cycles[1]));
    if (lane_fault[1] != '0) fail($sformatf("%s: lane faults %b", name, lane_fault[1]));
    if (training_failed[1]) fail($sformatf("%s: a serial attempt failed", name));
    for (int l = 0; l < LANES; l++) begin
      int    near [2];
      bit    same_side;
      string note;
      near[0]   = eye_distance(l, int'(lane_tap[0][l]));
      near[1]   = eye_distance(l, int'(lane_tap[1][l]));
      same_side = (int'(lane_tap[0][l]) - int'(lane_tap[1][l])) <= 32
               && (int'(lane_tap[1][l]) - int'(lane_tap[0][l])) <= 32;
      note      = same_side ? "" : ", other side of the edge";
      $display("  lane %2d skew %5d ps: reference tap %3d slip %0d margin %4d ps, serial tap %3d slip %0d margin %4d ps%s",
               l, skew[l], lane_tap[0][l], lane_slip[0][l], near[0], lane_tap[1][l], lane_slip[1][l], near[1], note);
      if (near[1] < EYE_MARGIN_PS) fail($sformatf("%s: lane %0d serial tap %0d outside its eye", name, l, lane_tap[1][l]));
      if (near[0] < EYE_MARGIN_PS) fail($sformatf("%s: lane %0d reference tap %0d outside its eye", name, l, lane_tap[0][l]));
      if (same_side && lane_slip[0][l] != lane_slip[1][l])
        fail($sformatf("%s: lane %0d slip %0d, reference %0d", name, l, lane_slip[1][l], lane_slip[0][l]));
    end
    check_alignment(0, {name, " reference"});
    check_alignment(1, {name, " serial"});
    if (lane_errors[1] != '0) fail($sformatf("%s: lane errors after training", name));
  endtask

  // retrain the serial unit with traffic on the data lanes for a while
  int idle_wait;

  task automatic retrain_in_traffic(input int traffic_cycles, output int cycles);
    idle_wait = -1;
    @(posedge trace_clk);
    traffic        = 1'b1;
    train_start[1] = 1'b1;
    @(posedge trace_clk);
    train_start[1] = 1'b0;
    cycles = 1;
    while (cycles < 4 * LIMIT_CYCLES && (cycles < 8 || !trained[1])) begin
      @(posedge trace_clk);
      cycles++;
      if (cycles == traffic_cycles) traffic = 1'b0;
      if (idle_wait < 0 && cycles > 4 && dut.status.idle_seen) idle_wait = cycles;
    end
    traffic = 1'b0;
  endtask

  initial begin
    int unsigned seed;
    int          scenarios;
    int          cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scenarios=%d", scenarios)) scenarios = 3;
    rng_state = seed;
    $display("seed %0d, %0d skew scenarios", seed, scenarios);

    new_skews();
    #100000;
    por = 1'b0;

    // train from reset, then retrain on command with new skews
    for (int s = 0; s < scenarios; s++) begin
      string name;
      name = $sformatf("skew scenario %0d", s);
      begin_test(name);
      if (s > 0) new_skews();
      train_and_compare(name, s == 0);
      end_test(name);
    end

    // Retrain while core frames are still on the port. Every lane must land
    // within two taps of the idle training and on the same slip, or, where its
    // edge lies near the middle of the sweep, on the other side of the edge
    // and inside its eye.
    begin_test("retrain in traffic");
    begin
      logic [LANES-1:0][6:0] trained_tap;
      logic [LANES-1:0][2:0] trained_slip;
      trained_tap  = lane_tap[1];
      trained_slip = lane_slip[1];
      retrain_in_traffic(TRAFFIC_CYCLES, cycles);
      $display("  traffic for %0d clocks, idle seen after %0d clocks, trained after %0d clocks (%0d.%02d us)",
               TRAFFIC_CYCLES, idle_wait, cycles, cycles / 100, cycles % 100);
      if (!trained[1]) fail("serial unit did not train after traffic");
      if (cycles > LIMIT_CYCLES + TRAFFIC_CYCLES) fail($sformatf("training after traffic took %0d clocks", cycles));
      for (int l = 0; l < LANES; l++) begin
        int distance;
        distance = int'(lane_tap[1][l]) - int'(trained_tap[l]);
        if (distance < 0) distance = -distance;
        if (distance > 2 && (distance <= 32 || eye_distance(l, int'(lane_tap[1][l])) < EYE_MARGIN_PS))
          fail($sformatf("lane %0d tap %0d slip %0d, idle training %0d %0d", l, lane_tap[1][l], lane_slip[1][l],
                         trained_tap[l], trained_slip[l]));
        else if (distance <= 2 && lane_slip[1][l] != trained_slip[l])
          fail($sformatf("lane %0d slip %0d, idle training %0d", l, lane_slip[1][l], trained_slip[l]));
        else if (distance > 2)
          $display("  lane %0d tap %0d slip %0d, other side of the edge from %0d %0d", l, lane_tap[1][l],
                   lane_slip[1][l], trained_tap[l], trained_slip[l]);
      end
      check_alignment(1, "retrain in traffic");
    end
    end_test("retrain in traffic");

    // keep traffic on past the idle wait, which must give up and train as before
    begin_test("idle wait time-out");
    retrain_in_traffic(IDLE_TIMEOUT + 100, cycles);
    $display("  idle wait ended after %0d clocks, trained after %0d clocks", idle_wait, cycles);
    if (idle_wait < IDLE_TIMEOUT) fail($sformatf("idle wait ended after %0d clocks in traffic", idle_wait));
    if (!trained[1]) fail("serial unit did not train after the time-out");
    train_and_compare("after time-out", 1'b0);
    end_test("idle wait time-out");

    // load the trained settings as an override, moved one tap each way
    begin_test("override");
    begin
      logic [LANES-1:0][6:0] trained_tap;
      logic [LANES-1:0][2:0] trained_slip;
      trained_tap  = lane_tap[1];
      trained_slip = lane_slip[1];
      for (int l = 0; l < LANES; l++) begin
        override_tap[l]  = (l[0] && trained_tap[l] != 7'd127) || trained_tap[l] == 7'd0
                         ? trained_tap[l] + 7'd1 : trained_tap[l] - 7'd1;
        override_slip[l] = trained_slip[l];
      end
      override_enable = 1'b1;
      @(posedge trace_clk);
      train_start[1] = 1'b1;
      @(posedge trace_clk);
      train_start[1] = 1'b0;
      repeat (4) @(posedge trace_clk);
      if (trained[1]) fail("override training did not restart");
      wait_trained(1, 4 * LIMIT_CYCLES, cycles);
      $display("  override trained after %0d clocks", cycles);
      if (lane_tap[1] != override_tap) fail("override taps not taken");
      if (lane_slip[1] != override_slip) fail("override slips not taken");
      for (int l = 0; l < LANES; l++)
        if (delay_tap[1][l] != int'(override_tap[l]))
          fail($sformatf("lane %0d delay cell at tap %0d, override %0d", l, delay_tap[1][l], override_tap[l]));
      check_alignment(1, "override");
      override_enable = 1'b0;
    end
    end_test("override");

    // invert one lane for a frame
    begin_test("lane error in traffic");
    begin
      logic [7:0] errors_before;
      errors_before = lane_errors[1][5];
      @(posedge trace_clk iff tx_edge == 0);
      lane_force = 5;
      repeat (4) @(posedge trace_clk);
      lane_force = -1;
      repeat (20) @(posedge trace_clk);
      $display("  lane 5 errors %0d, faults %b", lane_errors[1][5], lane_fault[1]);
      if (lane_errors[1][5] == errors_before) fail("lane 5 error not counted");
      if (lane_fault[1] != 17'(1 << 5)) fail($sformatf("faults %b", lane_fault[1]));
      if (lane_errors[1] != (LANES * 8)'(lane_errors[1][5]) << 40) fail("errors counted on other lanes");
    end
    end_test("lane error in traffic");

    // upset one copy of a lane result and one error counter bit
    begin_test("upsets");
    begin
      logic [6:0] tap_before;
      int         mismatches;
      tap_before = lane_tap[1][3];
      @(posedge trace_clk);
      #1;
      dut.gen_copy[1].gen_lane[3].tap_copy.q[2] = ~dut.gen_copy[1].gen_lane[3].tap_copy.q[2];
      dut.errors[9][4]   = ~dut.errors[9][4];
      mismatches = 0;
      repeat (4) begin
        #1;
        if (vote_mismatch[1]) mismatches++;
        if (lane_tap[1][3] != tap_before) fail("single upset reached the tap output");
        @(posedge trace_clk);
      end
      #1;
      $display("  mismatch seen on %0d clocks, lane 9 errors %0d", mismatches, lane_errors[1][9]);
      if (mismatches == 0) fail("upsets not flagged");
      if (vote_mismatch[1]) fail("mismatch still flagged after the scrub");
      if (dut.gen_copy[1].gen_lane[3].tap_copy.q != tap_before) fail("upset copy not rewritten");
      if (lane_errors[1][9] != 8'hff) fail("counter with bad parity not set to 255");
    end
    end_test("upsets");

    // Reset the trace domain by register for 1 us while core frames are on
    // the port. The taps, slips and delay cells must stay as they are, no
    // training phase may run, and frame alignment must return in traffic.
    begin_test("trace reset by register in traffic");
    begin
      logic [LANES-1:0][6:0] kept_tap;
      logic [LANES-1:0][2:0] kept_slip;
      int                    kept_cell [LANES];
      int                    relock;
      kept_tap  = lane_tap[1];
      kept_slip = lane_slip[1];
      for (int l = 0; l < LANES; l++) kept_cell[l] = delay_tap[1][l];
      cell_loads  = 0;
      cell_moves  = 0;
      train_steps = 0;
      watch_cells = 1'b1;
      traffic     = 1'b1;
      repeat (50) @(posedge trace_clk);
      register_reset = 1'b1;
      repeat (100) @(posedge trace_clk);
      register_reset = 1'b0;
      @(posedge trace_clk iff !trace_rst);
      wait_trained(1, LIMIT_CYCLES, relock);
      repeat (200) @(posedge trace_clk);
      $display("  aligned again %0d clocks after the release, in traffic; %0d LOADN and %0d MOVE clocks, %0d training clocks",
               relock, cell_loads, cell_moves, train_steps);
      if (!trained[1]) fail("serial unit not aligned after the reset");
      if (relock > 100) fail($sformatf("alignment took %0d clocks", relock));
      if (cell_loads != 0 || cell_moves != 0) fail("delay cells moved");
      if (train_steps != 0) fail("training ran after a reset by register");
      if (lane_errors[1][FC] != 8'd0) fail($sformatf("%0d frame-control errors in traffic", lane_errors[1][FC]));
      traffic = 1'b0;
      repeat (20) @(posedge trace_clk);
      watch_cells = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_tap[1][l] != kept_tap[l] || lane_slip[1][l] != kept_slip[l])
          fail($sformatf("lane %0d tap %0d slip %0d, before the reset %0d %0d", l, lane_tap[1][l], lane_slip[1][l],
                         kept_tap[l], kept_slip[l]));
        if (delay_tap[1][l] != kept_cell[l])
          fail($sformatf("lane %0d delay cell at tap %0d, before the reset %0d", l, delay_tap[1][l], kept_cell[l]));
      end
      check_alignment(1, "trace reset by register");
      if (lane_errors[1] != '0) fail("lane errors after the reset");
    end
    end_test("trace reset by register in traffic");

    // a clock loss clears the settings and trains again
    begin_test("trace reset after a clock loss");
    begin
      train_steps = 0;
      watch_cells = 1'b1;
      @(posedge trace_clk);
      clock_loss = 1'b1;
      repeat (100) @(posedge trace_clk);
      clock_loss = 1'b0;
      train_and_compare("trace reset after a clock loss", 1'b1);
      watch_cells = 1'b0;
      $display("  %0d training clocks", train_steps);
      if (train_steps < 1000) fail("no training after a clock loss");
    end
    end_test("trace reset after a clock loss");

    begin_test("registered next-state terms");
    $display("  %0d uses of a registered term that differed from its live value", early_terms);
    if (early_terms != 0) fail("registered term used before it was valid");
    end_test("registered next-state terms");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "serial lane training test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
