// Timestamp merge unit testbench

module tb_timestamp_merge;
  import eltanin_pkg::*;

  localparam int CORES = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // device under test
  logic [7:0]       head_valid;
  logic [7:0][63:0] head_record;
  logic [7:0][1:0]  head_status;
  logic [7:0]       next_valid;
  logic [7:0][63:0] next_record;
  logic [7:0][1:0]  next_status;
  logic [7:0]       pop;
  logic [7:0][47:0] wm_out;
  logic [7:0][5:0]  wm_out_parity;
  logic [7:0]       empty;
  logic             out_valid;
  logic [63:0]      out_record;
  logic [7:0]       out_parity;
  logic             out_ready;
  logic [7:0]       core_enable;
  logic [15:0]      join_timeout;
  logic [15:0]      stall_limit;
  logic             capture_start;
  logic             clock_loss;
  logic [50:0]      release_key;
  logic [7:0][1:0]  stream_state;
  logic [7:0][15:0] discard_count;
  logic [15:0]      vote_mismatch_count;
  logic [15:0]      epoch_count;

  timestamp_merge dut (.*);

  // scenario knobs
  int          ready_percent;
  int          slow_next_percent;
  logic [47:0] base_ts;
  int          ticks_per_cycle;
  int          start_cycle [CORES];
  int          lag         [CORES];
  int          rate        [CORES];
  int          stall_from  [CORES];
  int          stall_to    [CORES];
  bit          stall_hold;
  int          bad_at      [CORES];
  int          generate_until;
  int          loss_at;
  int          loss_cycles;
  logic [47:0] restart_ts;
  bit          generating;

  // core generators and bank models
  logic [65:0] bank       [CORES][$];
  logic [47:0] watermark  [CORES];
  logic [47:0] last_ts    [CORES];
  logic [23:0] last_upper [CORES];
  bit          synced     [CORES];
  int          sequence_number [CORES];
  int          sync_countdown  [CORES];
  int          pushed_bad [CORES];
  int          cycle;
  int          epoch_index;

  // expected records: per core, in emission order, with full timestamps
  typedef struct {
    logic [63:0] record;
    logic [47:0] ts;
    int          epoch;
    bit          bad;
  } sent_t;
  sent_t sent [CORES][$];

  // observed output
  logic [63:0] received [$];

  int passed = 0;
  int failed = 0;
  int errors;

  function automatic logic [63:0] make_record(logic [3:0] kind, int core, logic [47:0] ts,
                                              logic [31:0] payload);
    return {kind, 3'(core), 1'b0, ts[23:0], payload};
  endfunction

  task automatic push(int core, logic [63:0] record, logic [47:0] ts, bit bad);
    sent_t item;
    bank[core].push_back({bad ? ECC_UNCORRECTABLE : ECC_OK, record});
    if (record[63:60] != KIND_TIMEBASE || bad) begin
      item.record = record;
      item.ts     = ts;
      item.epoch  = epoch_index;
      item.bad    = bad;
      sent[core].push_back(item);
    end
  endtask

  // emit one record of a core, with its TIMEBASE when the upper bits change
  task automatic emit(int core, logic [47:0] ts);
    logic [31:0] payload;
    bit          sync;
    bit          bad;
    sync = !synced[core] || sync_countdown[core] == 0;
    bad  = bad_at[core] >= 0 && sequence_number[core] == bad_at[core] && pushed_bad[core] == 0;
    if (sync || ts[47:24] != last_upper[core]) begin
      push(core, make_record(KIND_TIMEBASE, core, ts, {8'd0, ts[47:24]}), ts, 1'b0);
      last_upper[core] = ts[47:24];
    end
    payload = {sync ? 4'h8 : 4'h1, 4'(core), 24'(sequence_number[core])};
    sequence_number[core]++;
    if (bad) pushed_bad[core] = 1;
    push(core, make_record(sync ? KIND_SYNC : KIND_ADDRESS, core, ts, payload), ts, bad);
    sync_countdown[core] = sync ? 40 + $urandom_range(0, 80) : sync_countdown[core] - 1;
    synced[core] = 1'b1;
    last_ts[core] = ts;
  endtask

  // a hung core's time stands still, so it resumes behind the others
  function automatic logic [47:0] core_time(int core, int at);
    int held;
    held = 0;
    if (stall_hold && stall_to[core] >= 0 && at >= stall_to[core]) held = stall_to[core] - stall_from[core];
    return base_ts + 48'((at - held) * ticks_per_cycle) - 48'(lag[core]);
  endfunction

  // one decode cycle of every bank
  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CORES; c++) bank[c].delete();
      head_valid <= '0;
      next_valid <= '0;
      empty      <= '1;
      cycle      <= 0;
    end else begin
      if (generating && loss_at >= 0 && cycle == loss_at) begin
        close_all_streams();
        clock_loss <= 1'b1;
      end
      if (generating && loss_at >= 0 && cycle == loss_at + loss_cycles) begin
        clock_loss <= 1'b0;
        base_ts = restart_ts - 48'(cycle * ticks_per_cycle);
        epoch_index = 1;
        reopen_all_streams();
      end
      for (int c = 0; c < CORES; c++) begin
        if (pop[c]) begin
          if (bank[c].size() == 0 || !head_valid[c]) begin
            $display("  error: pop of empty bank %0d at cycle %0d", c, cycle);
            errors++;
          end else begin
            void'(bank[c].pop_front());
          end
        end
      end
      if (generating) begin
        for (int c = 0; c < CORES; c++) begin
          logic [47:0] now;
          now = core_time(c, cycle);
          if (cycle >= start_cycle[c] && cycle < generate_until &&
              !(cycle >= stall_from[c] && cycle < stall_to[c]) &&
              !(loss_at >= 0 && cycle >= loss_at && cycle < loss_at + loss_cycles)) begin
            if (!synced[c]) begin
              emit(c, now);
            end else if ($urandom_range(0, 99) < rate[c]) begin
              int count;
              count = $urandom_range(1, 3);
              for (int n = 0; n < count; n++) emit(c, now);
            end
            if (synced[c] && ($urandom_range(0, 2) == 0 || last_ts[c] == now)) watermark[c] = now;
          end else if (cycle >= generate_until && synced[c] &&
                       !(cycle >= stall_from[c] && cycle < stall_to[c])) begin
            watermark[c] = now;
          end
        end
      end
      for (int c = 0; c < CORES; c++) begin
        head_valid[c]    <= bank[c].size() > 0;
        empty[c]         <= bank[c].size() == 0;
        head_record[c]   <= bank[c].size() > 0 ? bank[c][0][63:0] : 64'hx;
        head_status[c]   <= bank[c].size() > 0 ? bank[c][0][65:64] : 2'd0;
        next_valid[c]    <= bank[c].size() > 1 && $urandom_range(0, 99) >= slow_next_percent;
        next_record[c]   <= bank[c].size() > 1 ? bank[c][1][63:0] : 64'hx;
        next_status[c]   <= bank[c].size() > 1 ? bank[c][1][65:64] : 2'd0;
        wm_out[c]        <= watermark[c];
        wm_out_parity[c] <= byte_parity48(watermark[c]);
      end
      cycle <= cycle + 1;
    end
  end

  // cycle trace for debugging
  int trace_from = -1;
  int trace_to = -1;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end
  always @(posedge clk)
    if (!rst && cycle >= trace_from && cycle < trace_to)
      $display("  cycle %0d cand %b rel %b pop %b out %b/%b %h key %h kinds %h", cycle,
               dut.decision.candidate, dut.decision.released, pop,
               out_valid, out_ready, out_record, release_key,
               {dut.fact[7].kind, dut.fact[6].kind, dut.fact[5].kind, dut.fact[4].kind,
                dut.fact[3].kind, dut.fact[2].kind, dut.fact[1].kind, dut.fact[0].kind});

  // release rate while bank 0 holds a backlog
  int busy_cycles;
  int busy_releases;

  always @(posedge clk) begin
    if (!rst && bank[0].size() > 8 && out_ready) begin
      busy_cycles++;
      if (out_valid) busy_releases++;
    end
  end

  always @(posedge clk)
    if ($test$plusargs("debug_stall") && !rst && cycle >= 195 && cycle < 330 && cycle % 5 == 0)
      $display("  cycle %0d mode %0d state2 %0d kind2 %0d key2 %h count2 %0d stalled2 %b keyunch %b bank2 %0d wm2 %h",
               cycle, dut.steer.mode, stream_state[2], dut.fact[2].kind, dut.fact[2].key,
               dut.copy_vote[0].stall_count[2], dut.copy_vote[0].stalled[2], dut.fact[2].watermark_still,
               bank[2].size(), wm_out[2]);

  // output sink
  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      received.push_back(out_record);
      if (byte_parity64(out_record) != out_parity) begin
        $display("  error: output parity mismatch on %h", out_record);
        errors++;
      end
    end
    out_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // clock loss: every parser closes its stream at its last timestamp
  task automatic close_all_streams();
    for (int c = 0; c < CORES; c++)
      if (synced[c] && core_enable[c]) begin
        logic [47:0] seen;
        seen = core_time(c, cycle - 1);
        push(c, make_record(KIND_OPEN_GAP, c, seen, {CAUSE_CLOCK_LOSS, 28'd0}), seen, 1'b0);
        watermark[c] = seen;
        last_ts[c] = seen;
      end
  endtask

  // after the clock returns the processor restarts at a low time
  task automatic reopen_all_streams();
    for (int c = 0; c < CORES; c++) begin
      logic [47:0] now;
      now = core_time(c, cycle);
      if (synced[c] && core_enable[c]) begin
        push(c, make_record(KIND_TIMEBASE, c, now, {8'd0, now[47:24]}), now, 1'b0);
        push(c, make_record(KIND_GAP, c, now, last_ts[c][31:0]), now, 1'b0);
        last_upper[c] = now[47:24];
        sync_countdown[c] = 0;
      end
    end
  endtask

  task automatic reset_scenario();
    rst = 1'b1;
    generating = 1'b0;
    capture_start = 1'b0;
    clock_loss = 1'b0;
    core_enable = 8'hff;
    join_timeout = 16'd1500;
    stall_limit = 16'd600;
    ready_percent = 95;
    slow_next_percent = 0;
    base_ts = 48'h0000_00ff_f000;
    ticks_per_cycle = 3;
    stall_hold = 1'b1;
    generate_until = 4000;
    loss_at = -1;
    loss_cycles = 0;
    restart_ts = 48'h0;
    epoch_index = 0;
    received.delete();
    errors = 0;
    busy_cycles = 0;
    busy_releases = 0;
    for (int c = 0; c < CORES; c++) begin
      start_cycle[c] = 0;
      lag[c] = 10 + 37 * c;
      rate[c] = 1 + c;
      stall_from[c] = -1;
      stall_to[c] = -1;
      bad_at[c] = -1;
      pushed_bad[c] = 0;
      watermark[c] = '0;
      last_ts[c] = '0;
      last_upper[c] = '0;
      synced[c] = 1'b0;
      sequence_number[c] = 0;
      sync_countdown[c] = 0;
      sent[c].delete();
    end
  endtask

  task automatic run_scenario(int drain_cycles);
    repeat (4) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);
    capture_start <= 1'b1;
    @(posedge clk);
    capture_start <= 1'b0;
    generating = 1'b1;
    while (cycle < generate_until + drain_cycles) begin
      int quiet;
      @(posedge clk);
      quiet = 0;
      for (int c = 0; c < CORES; c++) quiet += bank[c].size();
      if (cycle > generate_until + 200 && quiet == 0) break;
    end
    repeat (50) @(posedge clk);
  endtask

  // expected output: every sent record in key order, merge TIMEBASE on upper changes
  function automatic void expected_order(int epoch, ref logic [63:0] order [$]);
    int          index [CORES];
    logic [23:0] upper;
    bit          first;
    first = 1'b1;
    upper = '0;
    for (int c = 0; c < CORES; c++) index[c] = 0;
    forever begin
      int          best;
      logic [50:0] best_key;
      best = -1;
      best_key = '1;
      for (int c = 0; c < CORES; c++) begin
        while (index[c] < sent[c].size() && sent[c][index[c]].epoch != epoch) index[c]++;
        if (index[c] < sent[c].size()) begin
          logic [50:0] key;
          key = {sent[c][index[c]].ts, 3'(c)};
          if (best < 0 || key < best_key) begin
            best = c;
            best_key = key;
          end
        end
      end
      if (best < 0) break;
      if (first || best_key[50:27] != upper) begin
        logic [63:0] record;
        record = sent[best][index[best]].record;
        order.push_back({KIND_TIMEBASE, record[59:57], 1'b0, record[55:32], 8'd0, best_key[50:27]});
        upper = best_key[50:27];
        first = 1'b0;
      end
      order.push_back(sent[best][index[best]].record);
      index[best]++;
    end
  endfunction

  // compare the whole output with the expected order
  task automatic check_exact(string name, bit with_epoch);
    logic [63:0] order [$];
    expected_order(0, order);
    if (with_epoch) begin
      order.push_back({KIND_EPOCH, 3'd0, 1'b0, 24'd0, 32'd1});
      expected_order(1, order);
    end
    if (order.size() != received.size()) begin
      $display("  error: %s expected %0d records, received %0d", name, order.size(), received.size());
      errors++;
    end
    for (int n = 0; n < order.size() && n < received.size(); n++) begin
      if (order[n] !== received[n]) begin
        $display("  error: %s record %0d expected %h received %h", name, n, order[n], received[n]);
        errors++;
        break;
      end
    end
  endtask

  // rule checks that hold in every scenario
  int synthetic_gaps [CORES];
  int stall_gaps     [CORES];
  int bad_gaps       [CORES];
  int skipped        [CORES];
  int marked_gaps;

  task automatic check_rules(string name);
    int          position [CORES];
    logic [31:0] open_start [CORES];
    bit          open_seen [CORES];
    logic [23:0] upper;
    logic [50:0] previous;
    bit          started;
    marked_gaps = 0;
    for (int c = 0; c < CORES; c++) begin
      position[c] = 0;
      open_seen[c] = 1'b0;
      synthetic_gaps[c] = 0;
      stall_gaps[c] = 0;
      bad_gaps[c] = 0;
      skipped[c] = 0;
    end
    upper = '0;
    previous = '0;
    started = 1'b0;
    foreach (received[n]) begin
      logic [63:0] record;
      logic [3:0]  kind;
      int          core;
      logic [50:0] key;
      record = received[n];
      kind = record[63:60];
      core = int'(record[59:57]);
      if (kind == KIND_EPOCH) begin
        previous = '0;
        started = 1'b0;
        continue;
      end
      if (kind == KIND_TIMEBASE) begin
        upper = record[23:0];
        started = 1'b1;
        if (n + 1 >= received.size() || received[n + 1][59:32] != {record[59:57], 1'b0, record[55:32]} &&
            received[n + 1][59:57] != record[59:57]) begin
          $display("  error: %s TIMEBASE at %0d does not match the next record", name, n);
          errors++;
        end
      end
      if (!started) begin
        $display("  error: %s record %0d before any TIMEBASE", name, n);
        errors++;
      end
      key = {upper, record[55:32], 3'(core)};
      if (key < previous) begin
        $display("  error: %s key order broken at %0d: %h after %h", name, n, key, previous);
        errors++;
      end
      previous = key;
      if (kind == KIND_TIMEBASE) continue;
      if (kind == KIND_OPEN_GAP) begin
        open_start[core] = {upper[7:0], record[55:32]};
        open_seen[core] = 1'b1;
      end
      if (kind == KIND_OPEN_GAP && record[31:28] == CAUSE_STALL) begin
        stall_gaps[core]++;
        continue;
      end
      if (kind == KIND_OPEN_GAP && record[31:28] == CAUSE_BANK_UNCORRECTABLE) begin
        if (!record[56]) begin
          $display("  error: %s bank error gap is not marked", name);
          errors++;
        end
        bad_gaps[core]++;
        continue;
      end
      if (kind == KIND_GAP && !(position[core] < sent[core].size() &&
                                sent[core][position[core]].record[63:60] == KIND_GAP)) begin
        synthetic_gaps[core]++;
        if (record[56]) begin
          marked_gaps++;
        end else if (open_seen[core] && record[31:0] != open_start[core]) begin
          $display("  error: %s merge GAP %h does not start at its OPEN_GAP %h", name, record,
                   open_start[core]);
          errors++;
        end
        continue;
      end
      // find the record in its core's emission order; the ones passed over were dropped
      begin
        bit found;
        found = 1'b0;
        while (position[core] < sent[core].size()) begin
          sent_t item;
          item = sent[core][position[core]];
          position[core]++;
          if (item.record[63:60] == kind && item.record[31:0] == record[31:0] && !item.bad) begin
            found = 1'b1;
            if ((kind == KIND_ADDRESS || kind == KIND_SYNC) &&
                ({upper, record[55:32]} != item.ts || item.record != record)) begin
              $display("  error: %s record %h decodes to %h, sent at %h", name, record,
                       {upper, record[55:32]}, item.ts);
              errors++;
            end
            if ((kind == KIND_GAP || kind == KIND_OPEN_GAP) && {upper, record[55:32]} < item.ts) begin
              $display("  error: %s gap %h below its own key", name, record);
              errors++;
            end
            break;
          end
          if (!item.bad) skipped[core]++;
        end
        if (!found) begin
          $display("  error: %s record %h of core %0d is not in its emission order", name, record, core);
          errors++;
        end
      end
    end
    for (int c = 0; c < CORES; c++) begin
      if (position[c] < sent[c].size()) begin
        $display("  error: %s core %0d: %0d records never left, first %h", name, c,
                 sent[c].size() - position[c], sent[c][position[c]].record);
        errors++;
      end
      if (skipped[c] != int'(discard_count[c])) begin
        $display("  error: %s core %0d dropped %0d records, discard counter says %0d", name, c,
                 skipped[c], discard_count[c]);
        errors++;
      end
      if (bank[c].size() != 0) begin
        $display("  error: %s bank %0d still holds %0d entries", name, c, bank[c].size());
        errors++;
      end
    end
  endtask

  task automatic finish_test(string name);
    if ($test$plusargs("dump")) begin
      int fd;
      fd = $fopen({"build/merge/sim/", name, ".out"}, "w");
      foreach (received[n]) $fdisplay(fd, "%h", received[n]);
      $fclose(fd);
    end
    if (errors != 0) begin
      $display("  release key %h mode %0d beat %h due %b out_valid %b cand %b",
               release_key, dut.steer.mode, dut.copy_vote[0].beat,
               dut.copy_vote[0].timebase_due, out_valid, dut.decision.candidate);
      for (int c = 0; c < CORES; c++)
        $display("  stream %0d state %0d bound kind %0d key %h stay %b rise %b same %b bank %0d",
                 c, stream_state[c], dut.fact[c].kind, dut.fact[c].key, dut.fact[c].stay,
                 dut.fact[c].rise, dut.fact[c].same_upper, bank[c].size());
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d records out, release key %h)", name, received.size(), release_key);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
  endtask

  // upsets in the bound registers and in one control copy at a time
  `define FLIP_COPY(n, k) begin value = dut.gen_stream[n].stream.gen_copy[k].copy.q; value[bit_index] = ~value[bit_index]; dut.gen_stream[n].stream.gen_copy[k].copy.q = value; end
  `define FLIP_BOUND(n) n: case (copy) 0: `FLIP_COPY(n, 0) 1: `FLIP_COPY(n, 1) default: `FLIP_COPY(n, 2) endcase

  task automatic flip_bound(int stream, int copy, int bit_index);
    merge_pkg::bound_t value;
    case (stream)
      `FLIP_BOUND(0)
      `FLIP_BOUND(1)
      `FLIP_BOUND(2)
      `FLIP_BOUND(3)
      `FLIP_BOUND(4)
      `FLIP_BOUND(5)
      `FLIP_BOUND(6)
      `FLIP_BOUND(7)
      default: ;
    endcase
  endtask

  int upsets_done;
  int upset_mode;

  // range start of the merge GAP of core 6, parity-protected
  task automatic flip_gap_start(int bit_index);
    logic [31:0] value;
    value = dut.gen_stream[6].stream.gap_start;
    value[bit_index] = ~value[bit_index];
    dut.gen_stream[6].stream.gap_start = value;
  endtask

  // control bits that steer the next decisions
  function automatic merge_pkg::control_t steering_bits();
    merge_pkg::control_t mask;
    mask = '0;
    mask.mode = '1;
    mask.timebase_due = 1'b1;
    mask.out_valid = 1'b1;
    mask.state = '1;
    mask.wait_sync = '1;
    mask.stalled = '1;
    mask.release_key = '1;
    mask.upper = '1;
    mask.beat = '1;
    mask.fast_done = '1;
    mask.popped = '1;
    mask.bubble = 1'b1;
    return mask;
  endfunction

  always @(negedge clk) begin
    if (upset_mode != 0 && !rst && cycle > 100 && $urandom_range(0, 9) == 0) begin
      int stream;
      int bit_index;
      stream = $urandom_range(0, CORES - 1);
      if (upset_mode == 2 && $urandom_range(0, 49) == 0) begin
        flip_gap_start($urandom_range(0, 31));
      end else if (upset_mode == 1 && $urandom_range(0, 1) == 0) begin
        bit_index = $urandom_range(0, $bits(merge_pkg::bound_t) - 1);
        flip_bound(stream, $urandom_range(0, 2), bit_index);
      end else begin
        merge_pkg::control_t value;
        merge_pkg::control_t mask;
        mask = steering_bits();
        do bit_index = $urandom_range(0, $bits(merge_pkg::control_t) - 1);
        while (upset_mode == 2 && !mask[bit_index]);
        case (stream % 3)
          0: begin value = dut.gen_copy[0].copy.q; value[bit_index] = ~value[bit_index]; dut.gen_copy[0].copy.q = value; end
          1: begin value = dut.gen_copy[1].copy.q; value[bit_index] = ~value[bit_index]; dut.gen_copy[1].copy.q = value; end
          default: begin value = dut.gen_copy[2].copy.q; value[bit_index] = ~value[bit_index]; dut.gen_copy[2].copy.q = value; end
        endcase
      end
      upsets_done++;
    end
  end

  initial begin
    upset_mode = 0;
    upsets_done = 0;
    out_ready = 1'b0;

    $display("test basic: eight cores, exact order");
    reset_scenario();
    run_scenario(2000);
    check_exact("basic", 1'b0);
    check_rules("basic");
    finish_test("basic");

    $display("test carry: bit 24 carries at different times per core, slow next entries");
    reset_scenario();
    base_ts = 48'h0000_0fff_fe00;
    for (int c = 0; c < CORES; c++) lag[c] = 200 * c;
    slow_next_percent = 30;
    ready_percent = 70;
    run_scenario(2000);
    check_exact("carry", 1'b0);
    check_rules("carry");
    finish_test("carry");

    $display("test late_join: core 3 joins 800 cycles late");
    reset_scenario();
    start_cycle[3] = 800;
    lag[3] = 2000;
    run_scenario(2000);
    check_exact("late_join", 1'b0);
    check_rules("late_join");
    finish_test("late_join");

    $display("test join_timeout: core 5 joins after the timeout");
    reset_scenario();
    start_cycle[5] = 2200;
    lag[5] = 6000;
    run_scenario(2000);
    check_rules("join_timeout");
    if (synthetic_gaps[5] != 1 || skipped[5] == 0) begin
      $display("  error: core 5 expected one merge GAP and dropped records, saw %0d gaps, %0d drops",
               synthetic_gaps[5], skipped[5]);
      errors++;
    end
    finish_test("join_timeout");

    $display("test stall: core 2 stalls for 1000 cycles and rejoins");
    reset_scenario();
    stall_from[2] = 1500;
    stall_to[2] = 2500;
    run_scenario(2000);
    check_rules("stall");
    if (stall_gaps[2] != 1 || synthetic_gaps[2] != 1 || skipped[2] == 0) begin
      $display("  error: core 2 expected one STALL gap, one merge GAP and drops, saw %0d, %0d, %0d",
               stall_gaps[2], synthetic_gaps[2], skipped[2]);
      errors++;
    end
    finish_test("stall");

    $display("test rejoins: every core stalls once and rejoins among equal timestamps");
    reset_scenario();
    ticks_per_cycle = 1;
    stall_limit = 16'd40;
    stall_hold = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      lag[c] = 5;
      rate[c] = 4;
      stall_from[c] = 400 + 150 * c;
      stall_to[c] = 400 + 150 * c + 150;
    end
    run_scenario(2000);
    check_rules("rejoins");
    for (int c = 0; c < CORES; c++)
      if (stall_gaps[c] != 1 || synthetic_gaps[c] != 1) begin
        $display("  error: core %0d expected one STALL gap and one merge GAP, saw %0d, %0d", c,
                 stall_gaps[c], synthetic_gaps[c]);
        errors++;
      end
    finish_test("rejoins");

    // A stream closed for stalling rejoins at a plain record whose key can fall
    // just above the release key, while another stream's head is being released.
    $display("test rejoin_race: a stalled core rejoins next to a releasing core, 24 phases");
    begin
      int race_errors;
      race_errors = 0;
      for (int phase = 0; phase < 24; phase++) begin
        reset_scenario();
        ticks_per_cycle = 1;
        stall_limit = 16'd40;
        stall_hold = 1'b0;
        generate_until = 900;
        for (int c = 0; c < CORES; c++) begin
          rate[c] = 0;
          lag[c] = 5;
        end
        rate[1] = 25;
        lag[1] = 24;
        rate[2] = 12;
        lag[2] = 24 + phase % 12;
        stall_from[2] = 200;
        stall_to[2] = 400 + phase;
        run_scenario(1500);
        check_rules("rejoin_race");
        if (stall_gaps[2] != 1 || synthetic_gaps[2] != 1) begin
          $display("  error: phase %0d core 2 expected one STALL gap and one merge GAP, saw %0d, %0d",
                   phase, stall_gaps[2], synthetic_gaps[2]);
          errors++;
        end
        race_errors += errors;
      end
      errors = race_errors;
    end
    finish_test("rejoin_race");

    $display("test epoch: clock loss, drain, processor restarts at a low time");
    reset_scenario();
    loss_at = 2000;
    loss_cycles = 300;
    restart_ts = 48'h0000_0000_1000;
    generate_until = 5000;
    run_scenario(2000);
    check_exact("epoch", 1'b1);
    check_rules("epoch");
    if (epoch_count != 16'd1) begin
      $display("  error: epoch counter %0d", epoch_count);
      errors++;
    end
    finish_test("epoch");

    $display("test bad_word: uncorrectable word at the head of bank 4");
    reset_scenario();
    bad_at[4] = 60;
    run_scenario(2000);
    check_rules("bad_word");
    if (bad_gaps[4] != 1 || synthetic_gaps[4] != 1) begin
      $display("  error: bank 4 expected one marked gap and one merge GAP, saw %0d, %0d",
               bad_gaps[4], synthetic_gaps[4]);
      errors++;
    end
    finish_test("bad_word");

    $display("test burst: core 0 alone at full rate, seven cores idle");
    reset_scenario();
    ready_percent = 100;
    for (int c = 1; c < CORES; c++) rate[c] = 0;
    rate[0] = 100;
    generate_until = 2000;
    run_scenario(6000);
    check_exact("burst", 1'b0);
    check_rules("burst");
    $display("  %0d releases in %0d cycles with a backlog in bank 0", busy_releases, busy_cycles);
    if (busy_releases * 100 < busy_cycles * 90) begin
      $display("  error: release rate below 0.90 per cycle");
      errors++;
    end
    finish_test("burst");

    $display("test upsets: bound and control upsets, output must not change");
    reset_scenario();
    upsets_done = 0;
    upset_mode = 1;
    run_scenario(2000);
    upset_mode = 0;
    check_exact("upsets", 1'b0);
    check_rules("upsets");
    $display("  %0d upsets, %0d vote mismatch cycles", upsets_done, vote_mismatch_count);
    if (upsets_done == 0 || vote_mismatch_count == 0) begin
      $display("  error: the upsets reached no check");
      errors++;
    end
    finish_test("upsets");

    $display("test control_upsets: upsets in the steering control bits of one copy at a time");
    reset_scenario();
    upsets_done = 0;
    upset_mode = 2;
    stall_from[6] = 1200;
    stall_to[6] = 2200;
    run_scenario(2000);
    upset_mode = 0;
    check_rules("control_upsets");
    if (stall_gaps[6] != 1 || synthetic_gaps[6] != 1) begin
      $display("  error: core 6 expected one STALL gap and one merge GAP, saw %0d, %0d",
               stall_gaps[6], synthetic_gaps[6]);
      errors++;
    end
    $display("  %0d upsets, %0d vote mismatch cycles, %0d marked merge GAPs", upsets_done,
             vote_mismatch_count, marked_gaps);
    finish_test("control_upsets");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
