// Trace capture unit testbench
`timescale 1ps / 1ps
module tb_trace_capture;
  import eltanin_pkg::*;

  localparam int LANES   = 17;
  localparam int CORES   = 8;
  localparam int UI_PS   = 5000;
  localparam int ZONE_PS = 500;

  localparam logic [7:0] IDLE_BYTE [16] = '{
    8'hff, 8'hff, 8'hff, 8'hff, 8'h00, 8'h00, 8'hff, 8'hff,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff, 8'hff
  };

  // clocks and resets
  logic trace_clk  = 1'b0;
  logic decode_clk = 1'b0;
  logic trace_run  = 1'b1;
  logic por        = 1'b1;
  logic decode_reset_command = 1'b0;
  logic trace_rst;
  logic decode_rst;
  time  last_trace_edge;

  always begin
    #5000;
    if (trace_run) trace_clk = ~trace_clk;
    else           trace_clk = 1'b0;
  end

  always #6667 decode_clk = ~decode_clk;

  always @(posedge trace_clk) last_trace_edge = $time;

  // DUT ports
  logic [LANES-1:0]       lane_delayed;
  logic [LANES-1:0]       delay_loadn;
  logic [LANES-1:0]       delay_move;
  logic [LANES-1:0]       delay_direction;
  logic [LANES-1:0]       delay_cflag;
  logic                   train_start = 1'b0;
  logic                   override_enable = 1'b0;
  logic [LANES-1:0][6:0]  override_tap = '0;
  logic [LANES-1:0][2:0]  override_slip = '0;
  logic [LANES-1:0][6:0]  lane_tap;
  logic [LANES-1:0][2:0]  lane_slip;
  logic [LANES-1:0][7:0]  lane_errors;
  logic [LANES-1:0]       lane_fault;
  logic                   trained;
  logic                   training_failed;
  logic [7:0]             training_attempts;
  logic [15:0]            invalid_frames;
  logic [15:0]            dropped_frames;
  logic [7:0]             loss_mask;
  logic                   trace_parity_error;
  logic                   trace_vote_mismatch;
  logic [CORES-1:0][2:0]  in_valid_tmr;
  logic [CORES-1:0][63:0] in_bytes;
  logic [CORES-1:0][7:0]  in_parity;
  logic [CORES-1:0][2:0][3:0] in_count_tmr;
  logic [CORES-1:0]       in_ready = '0;
  logic [CORES-1:0]       close_req;
  logic [CORES-1:0][2:0]     close_req_tmr;

  // copy 0 of the close request
  for (genvar core = 0; core < CORES; core++) begin : gen_close
    assign close_req[core] = close_req_tmr[core][0];
  end
  logic [CORES-1:0][3:0]  close_cause;
  logic [CORES-1:0]       close_ack = '0;
  logic [15:0]            steady_toggles = 16'd32;
  logic                   clock_lost;
  logic                   trace_reset_request;
  logic [15:0]            clock_loss_count;
  logic [15:0]            ecc_corrected;
  logic [15:0]            ecc_uncorrectable;
  logic                   decode_vote_mismatch;

  // domain resets as the clock and reset block makes them
  reset_sync trace_reset (.clk(trace_clk), .rst_in(por | trace_reset_request), .rst_out(trace_rst));
  reset_sync decode_reset (.clk(decode_clk), .rst_in(por | decode_reset_command), .rst_out(decode_rst));

  trace_capture dut (.*);

  // processor side: frames on 16 lanes plus frame control
  logic [127:0]     send_queue [$];
  logic [127:0]     tx_frame;
  int               tx_beat = 0;
  logic [LANES-1:0] tx_value  = '0;
  logic [LANES-1:0] noise = '0;
  logic             tx_core_allowed = 1'b0;
  int               lane_force = -1;
  logic [119:0]     sent [CORES][$];

  function automatic logic [127:0] idle_frame();
    logic [127:0] frame;
    for (int n = 0; n < 16; n++) frame[8*n +: 8] = IDLE_BYTE[n];
    return frame;
  endfunction

  task automatic launch(input logic [LANES-1:0] bits);
    logic [LANES-1:0] next;
    next = bits;
    if (lane_force >= 0) next[lane_force] = ~next[lane_force];
    for (int l = 0; l < LANES; l++)
      if (next[l] != tx_value[l]) arrive(l, next[l]);
    tx_value = next;
  endtask

  // cable skew per lane, then a zone of random samples around the transition
  logic [LANES-1:0] value_late  = '0;
  logic [LANES-1:0] unsure_late = '0;

  function automatic int skew_ps(input int lane);
    return 300 + 1230 * lane;
  endfunction

  task automatic arrive(input int lane, input logic value);
    fork
      automatic int   late_lane  = lane;
      automatic logic late_value = value;
      begin
        #(skew_ps(late_lane));
        unsure_late[late_lane] = 1'b1;
        value_late[late_lane]  = late_value;
        #(ZONE_PS);
        unsure_late[late_lane] = 1'b0;
      end
    join_none
  endtask

  always @(posedge trace_clk) begin
    if (tx_beat == 0) begin
      tx_frame = idle_frame();
      if (tx_core_allowed && send_queue.size() > 0) begin
        tx_frame = send_queue.pop_front();
        if (tx_frame[7:0] < 8'(CORES)) sent[tx_frame[2:0]].push_back(tx_frame[127:8]);
      end
    end
    launch({tx_beat == 0, tx_frame[8*(4*tx_beat + 1) +: 8], tx_frame[8*(4*tx_beat) +: 8]});
  end

  always @(negedge trace_clk) begin
    if (trace_run || tx_beat != 0) begin
      launch({tx_beat == 0, tx_frame[8*(4*tx_beat + 3) +: 8], tx_frame[8*(4*tx_beat + 2) +: 8]});
      tx_beat = (tx_beat + 1) % 4;
    end
  end

  always #100 noise = LANES'($urandom);

  // delay cell per lane
  logic [LANES-1:0] lane_pin;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    assign lane_pin[l] = unsure_late[l] ? noise[l] : value_late[l];

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(lane_pin[l]), .LOADN(delay_loadn[l]), .MOVE(delay_move[l]),
      .DIRECTION(delay_direction[l]), .Z(lane_delayed[l]), .CFLAG(delay_cflag[l]));
  end

  // parsers: collect beats, acknowledge closes, compare frames with what was sent
  int           errors = 0;
  int           ready_percent = 70;
  logic         stall_all = 1'b0;
  int           received [CORES];
  int           skipped [CORES];
  int           closes [CORES][16];
  logic         skip_allowed [CORES];
  logic         loss_open [CORES];
  logic [63:0]  first_beat [CORES];
  logic         have_first [CORES];
  logic         poisoned [CORES];
  int           poisoned_frames = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $time, message);
  endtask

  task automatic frame_received(input int p, input logic [119:0] frame);
    int position;
    position = -1;
    for (int i = 0; i < sent[p].size(); i++)
      if (sent[p][i] == frame) begin
        position = i;
        break;
      end
    if (position < 0) begin
      fail($sformatf("core %0d received a frame that was never sent: %h", p, frame));
    end else if (position > 0 && !skip_allowed[p]) begin
      fail($sformatf("core %0d lost %0d frames without a close", p, position));
    end else if (position > 0 && loss_open[p]) begin
      skipped[p] += position;
    end
    if (position > 0) loss_open[p] = 1'b0;
    for (int i = 0; i <= position; i++) void'(sent[p].pop_front());
    if (position >= 0) begin
      received[p]++;
      skip_allowed[p] = 1'b0;
    end
  endtask

  for (genvar p = 0; p < CORES; p++) begin : gen_parser
    int ack_wait = 0;

    always @(posedge decode_clk) begin
      logic       valid;
      logic [7:0] used;
      valid = (in_valid_tmr[p][0] & in_valid_tmr[p][1]) | (in_valid_tmr[p][0] & in_valid_tmr[p][2])
            | (in_valid_tmr[p][1] & in_valid_tmr[p][2]);
      if (!decode_rst && in_valid_tmr[p] != 3'b000 && in_valid_tmr[p] != 3'b111)
        fail($sformatf("parser %0d valid copies disagree: %b", p, in_valid_tmr[p]));

      // a parser in reset forgets its half frame
      if (decode_rst) begin
        have_first[p] = 1'b0;
        poisoned[p]   = 1'b0;
      end

      if (valid && in_ready[p]) begin
        // a poisoned frame arrives with every byte parity inverted
        if (in_count_tmr[p][1] != in_count_tmr[p][0] || in_count_tmr[p][2] != in_count_tmr[p][0])
          fail($sformatf("parser %0d beat count copies differ", p));
        used = in_count_tmr[p][0] == 4'd7 ? 8'h7f : 8'hff;
        if (((in_parity[p] ^ ~byte_parity64(in_bytes[p])) & used) == 8'h00 && (!have_first[p] || poisoned[p]))
          poisoned[p] = 1'b1;
        else if (((in_parity[p] ^ byte_parity64(in_bytes[p])) & used) != 8'h00 || poisoned[p])
          fail($sformatf("parser %0d byte parity mismatch", p));
        if (!have_first[p]) begin
          if (in_count_tmr[p][0] != 4'd8) fail($sformatf("parser %0d first beat count %0d", p, in_count_tmr[p][0]));
          first_beat[p] = in_bytes[p];
          have_first[p] = 1'b1;
        end else begin
          if (in_count_tmr[p][0] != 4'd7 || in_bytes[p][63:56] != 8'h00)
            fail($sformatf("parser %0d second beat count %0d", p, in_count_tmr[p][0]));
          if (poisoned[p]) begin
            if (sent[p].size() == 0 || $countones(sent[p][0] ^ {in_bytes[p][55:0], first_beat[p]}) != 1)
              fail($sformatf("parser %0d poisoned frame is not the next frame with one bit flipped", p));
            else void'(sent[p].pop_front());
            poisoned_frames++;
            poisoned[p] = 1'b0;
          end else begin
            frame_received(p, {in_bytes[p][55:0], first_beat[p]});
          end
          have_first[p] = 1'b0;
        end
      end

      // acknowledge a close a few cycles later
      close_ack[p] <= 1'b0;
      if (close_req[p] && !close_ack[p] && !decode_rst) begin
        ack_wait++;
        if (ack_wait >= 3) begin
          close_ack[p] <= 1'b1;
          closes[p][close_cause[p]]++;
          skip_allowed[p] = 1'b1;
          if (close_cause[p] == CAUSE_FRAME_LOSS) loss_open[p] = 1'b1;
          if (have_first[p]) fail($sformatf("parser %0d closed between the beats of a frame", p));
          ack_wait = 0;
        end
      end

      in_ready[p] <= !stall_all && ($urandom_range(99) < ready_percent);
    end
  end

  // test bookkeeping
  int passed = 0;
  int failed = 0;
  int errors_at_start;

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

  int sequence_number = 0;

  task automatic queue_frames(input int count, input logic [7:0] core_mask);
    logic [127:0] frame;
    int           core;
    for (int i = 0; i < count; i++) begin
      do core = $urandom_range(CORES - 1); while (!core_mask[core]);
      frame = {$urandom, $urandom, $urandom, $urandom};
      frame[7:0]   = 8'(core);
      frame[23:8]  = 16'(sequence_number);
      frame[31:24] = 8'(core);
      sequence_number++;
      send_queue.push_back(frame);
    end
  endtask

  task automatic wait_trace(input int cycles);
    repeat (cycles) @(posedge decode_clk);
  endtask

  task automatic wait_trained(input int limit_us);
    time start;
    start = $time;
    while (!trained && ($time - start) < limit_us * 1000000) @(posedge decode_clk);
    if (!trained) fail($sformatf("training did not finish within %0d us", limit_us));
    else $display("%0t trained after %0d ns", $time, ($time - start) / 1000);
  endtask

  task automatic drain(input int limit_us);
    time start;
    start = $time;
    while ((send_queue.size() > 0 || dut.fifo_valid != 3'b000 || dut.deformat.status.held_valid)
           && ($time - start) < limit_us * 1000000)
      @(posedge decode_clk);
    wait_trace(200);
  endtask

  task automatic check_streams(input string name, input logic allow_remaining);
    for (int p = 0; p < CORES; p++) begin
      if (sent[p].size() != 0 && !(allow_remaining && skip_allowed[p]))
        fail($sformatf("%s: core %0d has %0d frames sent but not received", name, p, sent[p].size()));
      if (loss_open[p] && sent[p].size() == 0)
        fail($sformatf("%s: core %0d was closed for frame loss without a lost frame", name, p));
      sent[p].delete();
      skip_allowed[p] = 1'b0;
      loss_open[p] = 1'b0;
    end
  endtask

  function automatic int close_total(input logic [3:0] cause);
    int total;
    total = 0;
    for (int p = 0; p < CORES; p++) total += closes[p][cause];
    return total;
  endfunction

  // expected slip of every lane from its skew: the latest lane gets the smallest slip
  task automatic report_lanes();
    for (int l = 0; l < LANES; l++)
      $display("  lane %2d skew %5d ps tap %3d slip %0d errors %0d", l, skew_ps(l),
               lane_tap[l], lane_slip[l], lane_errors[l]);
  endtask

  initial begin
    time  detection;
    time  worst;
    int   phase;
    int   baseline;

    for (int p = 0; p < CORES; p++) begin
      received[p] = 0;
      skipped[p] = 0;
      skip_allowed[p] = 1'b1;
      loss_open[p] = 1'b0;
      have_first[p] = 1'b0;
      poisoned[p] = 1'b0;
      for (int c = 0; c < 16; c++) closes[p][c] = 0;
    end

    #200000;
    por = 1'b0;

    // training with a distinct skew on every lane
    begin_test("training");
    wait_trained(200);
    report_lanes();
    if (lane_fault != '0) fail($sformatf("lane faults after training: %b", lane_fault));
    for (int l = 0; l < LANES; l++)
      if (lane_tap[l] < 7'd8 || lane_tap[l] > 7'd120) fail($sformatf("lane %0d tap %0d at the end of the range", l, lane_tap[l]));
    if (close_total(CAUSE_DECODE_RESET) != CORES) fail("no DECODE_RESET close after reset");
    end_test("training");

    // core frames with parser stalls
    begin_test("core frames");
    tx_core_allowed = 1'b1;
    queue_frames(400, 8'hff);
    drain(100);
    for (int p = 0; p < CORES; p++) if (received[p] == 0) fail($sformatf("core %0d received nothing", p));
    check_streams("core frames", 1'b0);
    if (lane_errors != '0) fail("lane errors in traffic");
    if (invalid_frames != 0) fail("invalid frames counted");
    if (trace_parity_error) fail("parity error");
    end_test("core frames");

    // frames with a source ID that is neither a core nor idle
    begin_test("invalid source ID");
    baseline = invalid_frames;
    for (int i = 0; i < 5; i++) send_queue.push_back({$urandom, $urandom, $urandom, $urandom} | 128'h42);
    queue_frames(20, 8'hff);
    drain(50);
    $display("  invalid frames counted %0d", invalid_frames - baseline);
    if (invalid_frames - baseline != 5) fail("invalid source IDs not counted");
    check_streams("invalid source ID", 1'b0);
    end_test("invalid source ID");

    // Fill the frame FIFO with the parsers stalled, then send frames of every
    // core. The parsers still refuse some beats, so the FIFO can drop frames
    // after the stall too, and every core that lost a frame must be closed.
    begin_test("frame FIFO overflow");
    begin
      int dropped_before;
      int lost [CORES];
      int closed [CORES];
      int lost_total;
      dropped_before = dropped_frames;
      for (int p = 0; p < CORES; p++) begin
        lost[p]   = skipped[p];
        closed[p] = closes[p][CAUSE_FRAME_LOSS];
      end
      stall_all = 1'b1;
      queue_frames(700, 8'h7f);
      while (send_queue.size() > 0) @(posedge decode_clk);
      wait_trace(100);
      $display("  dropped %0d frames in the stall, pending loss mask %h", dropped_frames - dropped_before, loss_mask);
      if (dropped_frames == dropped_before) fail("nothing dropped");
      if (loss_mask == 8'h00 || loss_mask[7]) fail($sformatf("loss mask %h", loss_mask));
      stall_all = 1'b0;
      queue_frames(100, 8'hff);
      drain(200);

      // frames never received count as lost, whether a later frame showed the gap or not
      lost_total = 0;
      for (int p = 0; p < CORES; p++) begin
        lost[p]   = skipped[p] - lost[p] + (skip_allowed[p] ? sent[p].size() : 0);
        closed[p] = closes[p][CAUSE_FRAME_LOSS] - closed[p];
        lost_total += lost[p];
      end
      $display("  dropped %0d frames in all, lost per core %p, FRAME_LOSS closes per core %p",
               dropped_frames - dropped_before, lost, closed);
      if (lost_total != dropped_frames - dropped_before)
        fail($sformatf("%0d frames lost against %0d counted as dropped", lost_total, dropped_frames - dropped_before));
      for (int p = 0; p < CORES; p++)
        if ((lost[p] != 0) != (closed[p] != 0))
          fail($sformatf("core %0d lost %0d frames and was closed %0d times for it", p, lost[p], closed[p]));
      check_streams("overflow", 1'b1);
    end
    end_test("frame FIFO overflow");

    // stop the trace clock at every phase of the divider
    begin_test("clock loss detection");
    steady_toggles = 16'd16;
    worst = 0;
    for (phase = 0; phase < 16; phase++) begin
      baseline = close_total(CAUSE_CLOCK_LOSS);
      @(posedge trace_clk iff dut.divider.copy_q[0] == 4'(phase));
      trace_run = 1'b0;
      @(posedge clock_lost);
      detection = $time - last_trace_edge;
      if (detection > worst) worst = detection;
      $display("  phase %2d: detected after %0d ns", phase, detection / 1000);
      // the requirement is 1 us, the design figure 64 decode cycles (853 ns)
      if (detection >= 1000000) fail($sformatf("phase %0d detection took %0d ns", phase, detection / 1000));
      if (detection > 853400) fail($sformatf("phase %0d detection %0d ns is above 64 decode cycles", phase, detection / 1000));
      wait_trace(20);
      if (!trace_reset_request) fail("no trace domain reset request");
      if (!trace_rst) fail("trace domain not in reset");
      if (dut.fifo_read_clear == 3'b000) fail("frame FIFO read side not held");
      wait_trace(50);
      if (close_total(CAUSE_CLOCK_LOSS) - baseline != CORES) fail("CLOCK_LOSS not sent to every parser");
      trace_run = 1'b1;
      while (clock_lost) @(posedge decode_clk);
      wait_trace(40 + phase * 7);
    end
    $display("  worst detection %0d ns", worst / 1000);
    end_test("clock loss detection");

    // resume after the clock returns: retrain and carry frames again
    begin_test("resume after clock loss");
    check_streams("baseline resume", 1'b1);
    wait_trained(200);
    queue_frames(200, 8'hff);
    drain(100);
    check_streams("resume", 1'b0);
    for (int p = 0; p < CORES; p++) if (received[p] == 0) fail($sformatf("core %0d received nothing", p));
    end_test("resume after clock loss");

    // decode-domain reset alone in mid-traffic
    begin_test("decode reset in traffic");
    baseline = close_total(CAUSE_DECODE_RESET);
    queue_frames(300, 8'hff);
    wait_trace(300);
    decode_reset_command = 1'b1;
    wait_trace(10);
    decode_reset_command = 1'b0;
    drain(100);
    if (close_total(CAUSE_DECODE_RESET) - baseline != CORES) fail("DECODE_RESET not sent to every parser");
    if (!trained) fail("trace side lost training");
    check_streams("decode reset", 1'b1);
    queue_frames(100, 8'hff);
    drain(100);
    check_streams("after decode reset", 1'b0);
    end_test("decode reset in traffic");

    // single and double bit errors in the frame FIFO
    begin_test("frame FIFO ECC");
    stall_all = 1'b1;
    baseline = close_total(CAUSE_FRAME_LOSS);
    queue_frames(8, 8'hff);
    while (send_queue.size() > 0) @(posedge decode_clk);
    wait_trace(40);
    begin
      int address;
      int start_uncorrectable;
      int start_corrected;
      start_corrected = ecc_corrected;
      start_uncorrectable = ecc_uncorrectable;
      address = int'(dut.frame_fifo.gen_rd_copy[0].cur.binary[8:0]);
      dut.frame_fifo.memory[address][5] ^= 1'b1;
      dut.frame_fifo.memory[(address + 1) % 512][100] ^= 1'b1;
      dut.frame_fifo.memory[(address + 2) % 512][10] ^= 1'b1;
      dut.frame_fifo.memory[(address + 2) % 512][40] ^= 1'b1;
      stall_all = 1'b0;
      drain(50);
      $display("  corrected %0d, uncorrectable %0d", ecc_corrected - start_corrected, ecc_uncorrectable - start_uncorrectable);
      if (ecc_corrected - start_corrected != 2) fail("single-bit errors not corrected and counted");
      if (ecc_uncorrectable - start_uncorrectable != 1) fail("double-bit error not counted");
      if (close_total(CAUSE_FRAME_LOSS) - baseline != CORES) fail("double-bit error did not close every stream");
    end
    // an uncorrectable word closes every stream, lost frame or not
    for (int p = 0; p < CORES; p++) loss_open[p] = 1'b0;
    check_streams("ECC", 1'b1);
    end_test("frame FIFO ECC");

    // invert one lane during idle frames
    begin_test("lane error in traffic");
    begin
      logic [7:0] before_errors;
      before_errors = lane_errors[5];
      @(posedge trace_clk iff tx_beat == 0);
      lane_force = 5;
      repeat (8) @(posedge trace_clk);
      lane_force = -1;
      wait_trace(50);
      $display("  lane 5 errors %0d, faults %b", lane_errors[5], lane_fault);
      if (lane_errors[5] == before_errors) fail("lane 5 error not counted");
      if (lane_fault != 17'(1 << 5)) fail($sformatf("faults %b", lane_fault));
    end
    end_test("lane error in traffic");

    // retrain on command in traffic, first by sweep, then with the trained settings as override
    begin_test("retrain on command and override");
    begin
      logic [LANES-1:0][6:0] trained_tap;
      logic [LANES-1:0][2:0] trained_slip;
      trained_tap  = lane_tap;
      trained_slip = lane_slip;
      for (int round = 0; round < 2; round++) begin
        baseline = close_total(CAUSE_FRAME_LOSS);
        if (round == 1) begin
          override_tap    = trained_tap;
          override_slip   = trained_slip;
          override_enable = 1'b1;
        end
        queue_frames(60, 8'hff);
        wait_trace(100);
        @(posedge trace_clk);
        train_start = 1'b1;
        @(posedge trace_clk);
        train_start = 1'b0;
        repeat (4) @(posedge trace_clk);
        if (trained) fail("training did not restart");
        wait_trained(100);
        drain(50);
        if (close_total(CAUSE_FRAME_LOSS) - baseline != CORES) fail("retraining did not close every stream");
        // a new sweep may land a tap or two away from the first, the override exactly on it
        for (int l = 0; l < LANES; l++)
          if (lane_slip[l] != trained_slip[l] || (round == 1 && lane_tap[l] != trained_tap[l])
              || int'(lane_tap[l]) - int'(trained_tap[l]) > 2 || int'(trained_tap[l]) - int'(lane_tap[l]) > 2)
            fail($sformatf("round %0d lane %0d tap %0d slip %0d, first training %0d %0d", round, l,
                           lane_tap[l], lane_slip[l], trained_tap[l], trained_slip[l]));
        for (int p = 0; p < CORES; p++) loss_open[p] = 1'b0;
        check_streams("retrain", 1'b1);
        queue_frames(60, 8'hff);
        drain(50);
        check_streams("after retrain", 1'b0);
      end
      override_enable = 1'b0;
    end
    end_test("retrain on command and override");

    // upset a stored byte or check bit of an assembled frame, which the FIFO's read side must correct
    begin_test("trace datapath upsets");
    queue_frames(60, 8'hff);
    begin
      int flips;
      int start_corrected;
      int start_uncorrectable;
      flips               = 0;
      start_corrected     = ecc_corrected;
      start_uncorrectable = ecc_uncorrectable;
      while (flips < 6) begin
        @(posedge trace_clk iff dut.assembly.position[flips < 4 ? 3 : 2]);
        #1;
        if (flips < 4 ? dut.assembly.gen_copy[0].cur.out_core : dut.assembly.gen_copy[0].cur.srcid[7:3] == 5'd0) begin
          case (flips)
            0: dut.assembly.out_bytes[5][3]     = ~dut.assembly.out_bytes[5][3];
            1: dut.assembly.out_bytes[14][0]    = ~dut.assembly.out_bytes[14][0];
            2: dut.assembly.frame_check_low[1]  = ~dut.assembly.frame_check_low[1];
            3: dut.assembly.share_middle[6]     = ~dut.assembly.share_middle[6];
            4: dut.assembly.frame_check_low[4]  = ~dut.assembly.frame_check_low[4];
            default: dut.assembly.frame_bytes[2][7] = ~dut.assembly.frame_bytes[2][7];
          endcase
          flips++;
          repeat (8) @(posedge trace_clk);
        end
      end
      drain(50);
      $display("  %0d upsets, corrected %0d, uncorrectable %0d, poisoned frames %0d", flips,
               ecc_corrected - start_corrected, ecc_uncorrectable - start_uncorrectable, poisoned_frames);
      if (ecc_corrected - start_corrected != flips) fail("upsets of the assembled frame not corrected");
      if (ecc_uncorrectable != start_uncorrectable || poisoned_frames != 0) fail("assembled frame upset not single-bit");
    end
    check_streams("datapath upsets", 1'b0);
    end_test("trace datapath upsets");

    // Upset one copy of a lane history, beat, slip, beat count or beat position
    // register, or of the source ID, in traffic. Every frame must still reach its own parser
    // intact and unmarked, with no close and no lane error.
    begin_test("upsets before the source ID vote");
    begin
      int   before_poisoned;
      int   before_closes;
      int   copy;
      int   lane;
      int   which;
      logic [LANES-1:0][7:0] before_errors;
      int   flipped [6];
      before_poisoned = poisoned_frames;
      before_closes   = close_total(CAUSE_FRAME_LOSS) + close_total(CAUSE_CLOCK_LOSS);
      before_errors   = lane_errors;
      for (int i = 0; i < 6; i++) flipped[i] = 0;
      queue_frames(600, 8'hff);
      while (send_queue.size() > 0) begin
        repeat ($urandom_range(10, 30)) @(posedge trace_clk);
        #1;
        copy  = $urandom_range(2);
        lane  = $urandom_range(LANES - 1);
        which = $urandom_range(5);
        unique case (which)
          0: begin
            int position;
            position = $urandom_range(9);
            case (copy)
              0: dut.lanes.gen_copy[0].bits[lane][position] = ~dut.lanes.gen_copy[0].bits[lane][position];
              1: dut.lanes.gen_copy[1].bits[lane][position] = ~dut.lanes.gen_copy[1].bits[lane][position];
              default: dut.lanes.gen_copy[2].bits[lane][position] = ~dut.lanes.gen_copy[2].bits[lane][position];
            endcase
          end
          1: dut.lanes.beat[copy][lane] = ~dut.lanes.beat[copy][lane];
          2: begin
            int position;
            position = $urandom_range(2);
            dut.training.slip_q[copy][lane][position] = ~dut.training.slip_q[copy][lane][position];
          end
          3: begin
            int position;
            position = $urandom_range(1);
            case (copy)
              0: dut.training.gen_copy[0].copy.q[position] = ~dut.training.gen_copy[0].copy.q[position];
              1: dut.training.gen_copy[1].copy.q[position] = ~dut.training.gen_copy[1].copy.q[position];
              default: dut.training.gen_copy[2].copy.q[position] = ~dut.training.gen_copy[2].copy.q[position];
            endcase
          end
          4: begin
            int position;
            position = $urandom_range(3);
            dut.assembly.position_q[copy][position] = ~dut.assembly.position_q[copy][position];
          end
          default: begin
            int position;
            position = $urandom_range(7);
            dut.assembly.copy_q[copy][$bits(dut.assembly.copy_q[0]) - 8 + position]
              = ~dut.assembly.copy_q[copy][$bits(dut.assembly.copy_q[0]) - 8 + position];
          end
        endcase
        flipped[which]++;
      end
      drain(50);
      $display("  upsets: %0d history, %0d beat, %0d slip, %0d beat count, %0d beat position, %0d source ID",
               flipped[0], flipped[1], flipped[2], flipped[3], flipped[4], flipped[5]);
      if (poisoned_frames != before_poisoned) fail("an upset before the vote marked a frame");
      if (close_total(CAUSE_FRAME_LOSS) + close_total(CAUSE_CLOCK_LOSS) != before_closes)
        fail("an upset before the vote closed a stream");
      if (lane_errors != before_errors) fail("an upset before the vote counted a lane error");
      if (lane_fault != '0) fail($sformatf("an upset before the vote set lane faults %b", lane_fault));
      check_streams("upsets", 1'b0);
    end
    end_test("upsets before the source ID vote");

    if (training_attempts != 0) $display("  training attempts that failed: %0d", training_attempts);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "trace capture unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
