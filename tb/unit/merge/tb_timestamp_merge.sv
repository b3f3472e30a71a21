// Timestamp merge unit testbench

module tb_timestamp_merge;
  import eltanin_pkg::*;

  localparam int CORES      = 8;
  localparam int BANK_DELAY = 5;
  localparam int RUN_LENGTH = 200;

  localparam logic [1:0] STATE_DISABLED  = 2'd0;
  localparam logic [1:0] STATE_WAIT_JOIN = 2'd1;
  localparam logic [1:0] STATE_LIVE      = 2'd2;
  localparam logic [1:0] STATE_CLOSED    = 2'd3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // device under test
  logic [7:0]       head_valid;
  logic [7:0][63:0] head_record;
  logic [7:0][7:0]  head_parity;
  logic [7:0][1:0]  head_status;
  logic [7:0]       next_valid;
  logic [7:0][63:0] next_record;
  logic [7:0][7:0]  next_parity;
  logic [7:0][1:0]  next_status;
  logic [7:0]       after_valid;
  logic [7:0][63:0] after_record;
  logic [7:0][7:0]  after_parity;
  logic [7:0][1:0]  after_status;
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
  logic [15:0]      reload_count;
  logic [15:0]      vote_mismatch_count;
  logic [15:0]      epoch_count;
  logic             idle;

  // Named connections, so that a merge with another port list does not build
  timestamp_merge dut (
    .clk                 (clk),
    .rst                 (rst),
    .head_valid          (head_valid),
    .head_record         (head_record),
    .head_parity         (head_parity),
    .head_status         (head_status),
    .next_valid          (next_valid),
    .next_record         (next_record),
    .next_parity         (next_parity),
    .next_status         (next_status),
    .after_valid         (after_valid),
    .after_record        (after_record),
    .after_parity        (after_parity),
    .after_status        (after_status),
    .pop                 (pop),
    .wm_out              (wm_out),
    .wm_out_parity       (wm_out_parity),
    .empty               (empty),
    .out_valid           (out_valid),
    .out_record          (out_record),
    .out_parity          (out_parity),
    .out_ready           (out_ready),
    .core_enable         (core_enable),
    .join_timeout        (join_timeout),
    .stall_limit         (stall_limit),
    .capture_start       (capture_start),
    .clock_loss          (clock_loss),
    .release_key         (release_key),
    .stream_state        (stream_state),
    .discard_count       (discard_count),
    .reload_count        (reload_count),
    .vote_mismatch_count (vote_mismatch_count),
    .epoch_count         (epoch_count),
    .idle                (idle)
  );

  // Random numbers

  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Bank model

  typedef struct {
    logic [63:0] record;
    logic [47:0] ts;
    logic [1:0]  status;
    int          written;
    int          bad_until;
    logic [63:0] flip;
    bit          seen_bad;
  } entry_t;

  entry_t      bank [CORES][$];
  logic [47:0] wm_in [CORES];
  logic [47:0] wm_pipe [CORES][BANK_DELAY];
  logic [47:0] wm_true [CORES];
  logic [47:0] wm_flip [CORES];
  int          wm_bad_until [CORES];
  int          wm_changed_at [CORES];
  int          cycle = 0;
  int          ready_percent = 100;
  int          bad_events;
  int          bad_presentations;

  function automatic int visible_entries(int core);
    int count = 0;
    while (count < bank[core].size() && bank[core][count].written + BANK_DELAY <= cycle) count++;
    return count;
  endfunction

  function automatic logic [63:0] presented(int core, int index);
    entry_t entry = bank[core][index];
    return cycle < entry.bad_until ? entry.record ^ entry.flip : entry.record;
  endfunction

  // Count a corrupted head or next entry once per entry and once per cycle
  function automatic void note_bad_slot(int core, int index);
    if (cycle < bank[core][index].bad_until) begin
      bad_presentations++;
      if (!bank[core][index].seen_bad) bad_events++;
      bank[core][index].seen_bad = 1'b1;
    end
  endfunction

  // Checker state

  typedef enum int {
    EXPECT_RELEASE,
    EXPECT_DISCARD,
    EXPECT_FOLD,
    EXPECT_DROP,
    EXPECT_LOST,
    EXPECT_LOST_TIMEBASE,
    EXPECT_MERGE_GAP,
    EXPECT_STALL,
    EXPECT_UNCORRECTABLE
  } expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    logic [63:0]  record;
    logic [47:0]  ts;
    int           epoch;
  } expect_t;

  expect_t     expected [CORES][$];
  logic [50:0] key_released;
  logic [23:0] last_upper;
  bit          need_timebase;
  bit          timebase_pending;
  logic [63:0] timebase_word;
  logic [31:0] last_open_gap [CORES];
  int          current_epoch;
  int          epochs_allowed;
  int          discard_low [CORES];
  int          discard_high [CORES];
  int          raised_gaps;
  int          stall_released_at [CORES];
  logic [63:0] released_word [$];
  int          released_at [$];
  int          errors;

  // Stimulus state
  logic [23:0] parser_upper [CORES];
  bit          parser_synced [CORES];
  int          stimulus_epoch;
  int          start_cycle;
  int          address_count;

  function automatic bit is_silent(expect_kind_t kind);
    return kind inside {EXPECT_DISCARD, EXPECT_FOLD, EXPECT_DROP, EXPECT_LOST, EXPECT_LOST_TIMEBASE};
  endfunction

  function automatic void fail(string message);
    $display("  error: cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic logic [63:0] make_record(logic [3:0] kind, int core, logic mark, logic [47:0] ts,
                                              logic [31:0] payload);
    return {kind, 3'(core), mark, ts[23:0], payload};
  endfunction

  function automatic string show(logic [63:0] record);
    return $sformatf("%h (kind %0d core %0d mark %0d time %h payload %h)", record, record[63:60],
                     record[59:57], record[56], record[55:32], record[31:0]);
  endfunction

  // Take the silent entries at the front of a core's expectations
  function automatic void take_silent(int core);
    while (expected[core].size() > 0 && is_silent(expected[core][0].kind))
      void'(expected[core].pop_front());
  endfunction

  // Check one released word against the expectations and the release rule
  function automatic void check_word(logic [63:0] word, logic [7:0] parity);
    logic [3:0]  kind;
    int          core;
    expect_t     item;
    logic [47:0] ts;
    logic [63:0] want;
    bit          raised;
    bit          new_upper;

    released_word.push_back(word);
    released_at.push_back(cycle);
    if (parity !== byte_parity64(word)) fail($sformatf("output parity %h on %s", parity, show(word)));
    kind = word[63:60];
    core = int'(word[59:57]);

    if (kind == KIND_TIMEBASE) begin
      if (timebase_pending) fail($sformatf("two TIMEBASE records in a row, %s", show(word)));
      timebase_pending = 1'b1;
      timebase_word = word;
      return;
    end

    if (kind == KIND_EPOCH) begin
      if (current_epoch >= epochs_allowed) fail($sformatf("unexpected EPOCH %s", show(word)));
      if (timebase_pending) fail("TIMEBASE before an EPOCH");
      current_epoch++;
      want = make_record(KIND_EPOCH, 0, 1'b0, 48'd0, 32'(current_epoch));
      if (word !== want) fail($sformatf("EPOCH %s, expected %s", show(word), show(want)));
      key_released = '0;
      need_timebase = 1'b1;
      timebase_pending = 1'b0;
      return;
    end

    take_silent(core);
    if (expected[core].size() == 0) begin
      fail($sformatf("unexpected record %s", show(word)));
      timebase_pending = 1'b0;
      return;
    end
    item = expected[core].pop_front();
    if (item.epoch != current_epoch)
      fail($sformatf("record of epoch %0d released in epoch %0d: %s", item.epoch, current_epoch, show(word)));

    // Expected word before the gap rules
    ts = item.ts;
    case (item.kind)
      EXPECT_RELEASE:       want = item.record;
      EXPECT_MERGE_GAP:     want = make_record(KIND_GAP, core, 1'b0, ts, 32'd0);
      EXPECT_STALL:         want = make_record(KIND_OPEN_GAP, core, 1'b0, ts, {CAUSE_STALL, 28'd0});
      EXPECT_UNCORRECTABLE: begin
        ts = key_released[50:3];
        want = make_record(KIND_OPEN_GAP, core, 1'b1, ts, {CAUSE_BANK_UNCORRECTABLE, 28'd0});
      end
      default:              want = item.record;
    endcase

    // Raise a GAP or OPEN_GAP below the release key to its timestamp
    raised = item.kind == EXPECT_UNCORRECTABLE;
    if (want[63:60] inside {KIND_GAP, KIND_OPEN_GAP} && {ts, 3'(core)} < key_released) begin
      ts = key_released[50:3];
      raised = 1'b1;
      raised_gaps++;
    end
    want[55:32] = ts[23:0];
    if (want[63:60] == KIND_GAP) want[31:0] = last_open_gap[core];

    if (word !== want) fail($sformatf("released %s, expected %s (timestamp %h)", show(word), show(want), ts));
    if (item.kind == EXPECT_STALL) stall_released_at[core] = cycle;

    // Keys never decrease, except at a raised gap, which keeps the release key
    if (!raised) begin
      if ({ts, 3'(core)} < key_released)
        fail($sformatf("key %h below the release key %h: %s", {ts, 3'(core)}, key_released, show(word)));
      key_released = {ts, 3'(core)};
    end

    // Merge TIMEBASE ahead of a change of the upper bits
    new_upper = need_timebase || ts[47:24] != last_upper;
    if (new_upper && !timebase_pending)
      fail($sformatf("no TIMEBASE before %s with upper bits %h", show(word), ts[47:24]));
    if (!new_upper && timebase_pending)
      fail($sformatf("TIMEBASE %s before %s without a change of the upper bits", show(timebase_word), show(word)));
    if (timebase_pending) begin
      logic [63:0] timebase_want;
      timebase_want = make_record(KIND_TIMEBASE, core, 1'b0, ts, {8'd0, ts[47:24]});
      if (timebase_word !== timebase_want)
        fail($sformatf("TIMEBASE %s, expected %s", show(timebase_word), show(timebase_want)));
    end
    timebase_pending = 1'b0;
    need_timebase = 1'b0;
    last_upper = ts[47:24];
    if (word[63:60] == KIND_OPEN_GAP) last_open_gap[core] = ts[31:0];
  endfunction

  // The compares of a pop's cycle read the banks two cycles before the pop,
  // so check the release rule again on what the banks present at the pop.
  // A record of a LIVE stream at or above the release key is released, and
  // every other LIVE stream must then show a larger key: its sound ADDRESS
  // or SYNC head, or its watermark when its bank is empty. Heads of other
  // kinds and failed checks are left to the word checks.
  int pops_checked;

  function automatic bit plain_head(int core);
    entry_t head;
    head = bank[core][0];
    return head.status != ECC_UNCORRECTABLE && head_record[core] === head.record &&
           head.record[63:60] inside {KIND_ADDRESS, KIND_SYNC};
  endfunction

  function automatic void check_pop_order(int core);
    logic [50:0] key;
    logic [50:0] bound;
    if (stream_state[core] != STATE_LIVE || !plain_head(core)) return;
    key = {bank[core][0].ts, 3'(core)};
    if (key < release_key) return;
    pops_checked++;
    for (int other = 0; other < CORES; other++) begin
      if (other == core || stream_state[other] != STATE_LIVE) continue;
      if (head_valid[other] && bank[other].size() > 0) begin
        if (!plain_head(other)) continue;
        bound = {bank[other][0].ts, 3'(other)};
      end else if (empty[other] && wm_out_parity[other] == byte_parity48(wm_out[other])) begin
        bound = {wm_out[other], 3'(other)};
      end else begin
        continue;
      end
      if (bound < key)
        fail($sformatf("pop of %s on core %0d at key %h while core %0d shows key %h", show(bank[core][0].record),
                       core, key, other, bound));
    end
  endfunction

  // Bank outputs, pops and the output sink, one decode cycle at a time
  always @(posedge clk) begin
    if (rst) begin
      head_valid  <= '0;
      next_valid  <= '0;
      after_valid <= '0;
      empty       <= '1;
      out_ready   <= 1'b0;
    end else begin
      cycle++;

      for (int c = 0; c < CORES; c++) begin
        if (pop[c]) begin
          if (!head_valid[c] || bank[c].size() == 0) fail($sformatf("pop of bank %0d without a head", c));
          else begin
            check_pop_order(c);
            void'(bank[c].pop_front());
          end
        end
      end

      if (out_valid && out_ready) check_word(out_record, out_parity);
      if (idle && out_valid) fail("idle while out_valid is asserted");
      if (vote_mismatch_count != 0) fail($sformatf("vote mismatch count %0d", vote_mismatch_count));

      for (int c = 0; c < CORES; c++) begin
        int          visible;
        logic [47:0] watermark;
        visible = visible_entries(c);
        head_valid[c]  <= visible >= 1;
        next_valid[c]  <= visible >= 2;
        after_valid[c] <= visible >= 3;
        head_record[c]  <= visible >= 1 ? presented(c, 0) : 64'h0;
        head_parity[c]  <= visible >= 1 ? byte_parity64(bank[c][0].record) : 8'h0;
        head_status[c]  <= visible >= 1 ? bank[c][0].status : ECC_OK;
        next_record[c]  <= visible >= 2 ? presented(c, 1) : 64'h0;
        next_parity[c]  <= visible >= 2 ? byte_parity64(bank[c][1].record) : 8'h0;
        next_status[c]  <= visible >= 2 ? bank[c][1].status : ECC_OK;
        after_record[c] <= visible >= 3 ? presented(c, 2) : 64'h0;
        after_parity[c] <= visible >= 3 ? byte_parity64(bank[c][2].record) : 8'h0;
        after_status[c] <= visible >= 3 ? bank[c][2].status : ECC_OK;
        if (visible >= 1) note_bad_slot(c, 0);
        if (visible >= 2) note_bad_slot(c, 1);
        empty[c] <= bank[c].size() == 0;

        // Watermark delayed like the entries
        for (int stage = BANK_DELAY - 1; stage > 0; stage--) wm_pipe[c][stage] = wm_pipe[c][stage - 1];
        wm_pipe[c][0] = wm_in[c];
        watermark = wm_pipe[c][BANK_DELAY - 1];
        if (watermark != wm_true[c]) wm_changed_at[c] = cycle;
        wm_true[c] = watermark;
        wm_out[c]        <= cycle < wm_bad_until[c] ? watermark ^ wm_flip[c] : watermark;
        wm_out_parity[c] <= byte_parity48(watermark);
      end

      out_ready <= chance(ready_percent);
    end
  end

  // Stimulus helpers

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void push_entry(int core, logic [63:0] record, logic [1:0] status, expect_kind_t kind,
                                     logic [47:0] ts);
    entry_t  entry;
    expect_t item;
    entry.record    = record;
    entry.ts        = ts;
    entry.status    = status;
    entry.written   = cycle;
    entry.bad_until = 0;
    entry.flip      = '0;
    entry.seen_bad  = 1'b0;
    bank[core].push_back(entry);
    item.kind   = kind;
    item.record = record;
    item.ts     = ts;
    item.epoch  = stimulus_epoch;
    expected[core].push_back(item);
    case (kind)
      EXPECT_DISCARD, EXPECT_LOST: begin
        discard_low[core]++;
        discard_high[core]++;
      end
      EXPECT_LOST_TIMEBASE, EXPECT_UNCORRECTABLE: discard_high[core]++;
      default: ;
    endcase
  endfunction

  // An expectation for a record that the merge writes itself
  function automatic void expect_merge(int core, expect_kind_t kind, logic [47:0] ts);
    expect_t item;
    item.kind   = kind;
    item.record = '0;
    item.ts     = ts;
    item.epoch  = stimulus_epoch;
    expected[core].push_back(item);
  endfunction

  function automatic void write_timebase(int core, logic [47:0] ts, expect_kind_t kind = EXPECT_FOLD);
    push_entry(core, make_record(KIND_TIMEBASE, core, 1'b0, ts, {8'd0, ts[47:24]}), ECC_OK, kind, ts);
    parser_upper[core] = ts[47:24];
    parser_synced[core] = 1'b1;
  endfunction

  // A parser record, with its TIMEBASE when the upper bits move
  function automatic void write_record(int core, logic [3:0] kind, logic [47:0] ts, logic [31:0] payload,
                                       expect_kind_t fate = EXPECT_RELEASE, logic mark = 1'b0);
    if (!parser_synced[core] || ts[47:24] != parser_upper[core])
      write_timebase(core, ts, fate == EXPECT_LOST ? EXPECT_LOST_TIMEBASE : EXPECT_FOLD);
    push_entry(core, make_record(kind, core, mark, ts, payload), ECC_OK, fate, ts);
    wm_in[core] = ts;
  endfunction

  function automatic void write_address(int core, logic [47:0] ts, expect_kind_t fate = EXPECT_RELEASE);
    address_count++;
    write_record(core, KIND_ADDRESS, ts, {4'ha, 4'(core), 24'(address_count)}, fate, chance(2));
  endfunction

  function automatic void write_sync(int core, logic [47:0] ts, expect_kind_t fate = EXPECT_RELEASE);
    address_count++;
    write_timebase(core, ts, fate == EXPECT_LOST ? EXPECT_LOST_TIMEBASE : EXPECT_FOLD);
    write_record(core, KIND_SYNC, ts, {4'h5, 4'(core), 24'(address_count)}, fate);
  endfunction

  // Parser resume after its own OPEN_GAP: TIMEBASE, GAP and SYNC
  function automatic void write_resume(int core, logic [47:0] ts, logic [31:0] range_start,
                                       expect_kind_t gap_fate, expect_kind_t sync_fate);
    address_count++;
    write_timebase(core, ts);
    write_record(core, KIND_GAP, ts, range_start, gap_fate);
    write_record(core, KIND_SYNC, ts, {4'h5, 4'(core), 24'(address_count)}, sync_fate);
  endfunction

  function automatic void write_open_gap(int core, logic [47:0] ts, logic [3:0] cause,
                                         expect_kind_t fate = EXPECT_RELEASE);
    write_record(core, KIND_OPEN_GAP, ts, {cause, 28'd0}, fate);
  endfunction

  // An entry whose stored word is uncorrectable; its contents are garbage
  function automatic void write_uncorrectable(int core, expect_kind_t fate);
    logic [63:0] garbage;
    garbage = {random_word(), random_word()};
    push_entry(core, garbage, ECC_UNCORRECTABLE, fate, '0);
  endfunction

  function automatic void set_watermark(int core, logic [47:0] ts);
    wm_in[core] = ts;
  endfunction

  // Fate of a record of a stream that rejoins, decided while the merge is drained
  function automatic expect_kind_t fate_by_key(int core, logic [47:0] ts);
    return {ts, 3'(core)} < key_released ? EXPECT_DISCARD : EXPECT_RELEASE;
  endfunction

  // Corrupt the head (index 0) or next (index 1) entry as the bank presents it
  task automatic corrupt_entry(int core, int index, logic [63:0] flip, int cycles);
    if (visible_entries(core) <= index) begin
      fail($sformatf("no entry %0d in bank %0d to corrupt", index, core));
      return;
    end
    bank[core][index].flip = flip;
    bank[core][index].bad_until = cycle + 1 + cycles;
  endtask

  task automatic corrupt_watermark(int core, logic [47:0] flip, int cycles);
    wm_flip[core] = flip;
    wm_bad_until[core] = cycle + 1 + cycles;
  endtask

  // Case bookkeeping

  string case_name;
  int    case_errors_before;
  int    passed = 0;
  int    failed = 0;

  task automatic reset_all();
    rst = 1'b1;
    capture_start = 1'b0;
    clock_loss = 1'b0;
    core_enable = 8'hff;
    join_timeout = 16'd1500;
    stall_limit = 16'hffff;
    for (int c = 0; c < CORES; c++) begin
      bank[c].delete();
      expected[c].delete();
      wm_in[c] = '0;
      for (int stage = 0; stage < BANK_DELAY; stage++) wm_pipe[c][stage] = '0;
      wm_true[c] = '0;
      wm_flip[c] = '0;
      wm_bad_until[c] = 0;
      wm_changed_at[c] = 0;
      last_open_gap[c] = '0;
      discard_low[c] = 0;
      discard_high[c] = 0;
      stall_released_at[c] = -1;
      parser_upper[c] = '0;
      parser_synced[c] = 1'b0;
    end
    key_released = '0;
    last_upper = '0;
    need_timebase = 1'b1;
    timebase_pending = 1'b0;
    current_epoch = 0;
    epochs_allowed = 0;
    stimulus_epoch = 0;
    raised_gaps = 0;
    bad_events = 0;
    bad_presentations = 0;
    released_word.delete();
    released_at.delete();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    tick(2);
  endtask

  task automatic begin_case(string name, int ready);
    case_name = name;
    case_errors_before = errors;
    pops_checked = 0;
    ready_percent = ready;
    $display("case %s (out_ready %0d%%): started", name, ready);
    reset_all();
  endtask

  task automatic pulse_capture_start();
    capture_start = 1'b1;
    start_cycle = cycle;
    tick();
    capture_start = 1'b0;
    need_timebase = 1'b1;
    for (int c = 0; c < CORES; c++) last_open_gap[c] = '0;
  endtask

  function automatic int queued_entries();
    int count = 0;
    for (int c = 0; c < CORES; c++) count += bank[c].size();
    return count;
  endfunction

  function automatic int pending_outputs();
    int count = 0;
    for (int c = 0; c < CORES; c++)
      foreach (expected[c][n]) if (!is_silent(expected[c][n].kind)) count++;
    return count;
  endfunction

  // Wait until every bank is empty and the merge holds nothing
  task automatic wait_drained(int limit, string what);
    int waited = 0;
    int quiet = 0;
    while (quiet < 4) begin
      bit busy = !idle || out_valid;
      for (int c = 0; c < CORES; c++) if (bank[c].size() != 0) busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
      if (waited++ > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d records still expected)", what, limit,
                       pending_outputs()));
        for (int c = 0; c < CORES; c++)
          if (bank[c].size() != 0 || expected[c].size() != 0)
            $display("  bank %0d: %0d entries, head %s, state %0d, watermark %h, %0d expectations", c,
                     bank[c].size(), bank[c].size() > 0 ? show(bank[c][0].record) : "none", stream_state[c],
                     wm_out[c], expected[c].size());
        return;
      end
      tick();
    end
    for (int c = 0; c < CORES; c++) take_silent(c);
    if (pending_outputs() != 0) fail($sformatf("%s: %0d expected records never released", what, pending_outputs()));
  endtask

  // Wait until the merge has released a given number of words
  task automatic wait_released(int count, int limit, string what);
    int waited = 0;
    while (released_word.size() < count) begin
      if (waited++ > limit) begin
        fail($sformatf("%s: %0d of %0d words after %0d cycles", what, released_word.size(), count, limit));
        return;
      end
      tick();
    end
  endtask

  task automatic expect_states(logic [1:0] want [CORES], string what);
    for (int c = 0; c < CORES; c++)
      if (stream_state[c] !== want[c])
        fail($sformatf("%s: stream %0d in state %0d, expected %0d", what, c, stream_state[c], want[c]));
  endtask

  task automatic wait_states(logic [1:0] want [CORES], int limit, string what);
    for (int waited = 0; waited < limit && stream_state !== {want[7], want[6], want[5], want[4], want[3], want[2],
                                                              want[1], want[0]}; waited++)
      tick();
    expect_states(want, what);
  endtask

  task automatic expect_state(int core, logic [1:0] want, string what);
    if (stream_state[core] !== want)
      fail($sformatf("%s: stream %0d in state %0d, expected %0d", what, core, stream_state[core], want));
  endtask

  task automatic end_case();
    wait_drained(20000, "end of case");
    if (timebase_pending) fail("TIMEBASE left without its record");
    for (int c = 0; c < CORES; c++) begin
      if (int'(discard_count[c]) < discard_low[c] || int'(discard_count[c]) > discard_high[c])
        fail($sformatf("DISCARD_COUNT[%0d] is %0d, expected %0d to %0d", c, discard_count[c],
                       discard_low[c], discard_high[c]));
    end
    if (int'(epoch_count) != current_epoch || current_epoch != epochs_allowed)
      fail($sformatf("EPOCH_COUNT %0d, EPOCH records %0d, expected %0d", epoch_count, current_epoch,
                     epochs_allowed));
    if (release_key !== key_released)
      fail($sformatf("release key %h, expected %h", release_key, key_released));
    $display("  %0d record pops checked against the other banks", pops_checked);
    if (pops_checked == 0) fail("no record pop was checked against the other banks");
    if (errors == case_errors_before) begin
      passed++;
      $display("case %s: pass (%0d words released)", case_name, released_word.size());
    end else begin
      failed++;
      $display("case %s: FAIL (%0d errors)", case_name, errors - case_errors_before);
    end
  endtask

  // Bring every enabled stream live with a SYNC at base + core and drain
  task automatic join_all(logic [47:0] base);
    pulse_capture_start();
    for (int c = 0; c < CORES; c++) if (core_enable[c]) write_sync(c, base + 48'(c));
    tick();
    for (int c = 0; c < CORES; c++) if (core_enable[c]) set_watermark(c, base + 48'd16);
    wait_drained(2000, "join");
  endtask

  function automatic int first_index(logic [63:0] word);
    foreach (released_word[n]) if (released_word[n] == word) return n;
    return -1;
  endfunction

  // Cases

  // One stream releases a long run with one key per TIMESTAMP. The run
  // crosses a carry into bit 24 and holds a SYNC, so two TIMEBASEs are
  // folded inside it, one with new upper bits and one without.
  task automatic case_single_stream_run(int ready);
    logic [47:0] first_key;
    logic [47:0] second_key;
    int          start_index;
    int          carry_index;
    int          sync_index;
    int          span;

    begin_case("single_stream_run", ready);
    join_all(48'h0000_12ff_ff00);
    first_key  = 48'h0000_12ff_fff0;
    second_key = 48'h0000_1300_0002;
    for (int c = 0; c < CORES; c++) if (c != 3) set_watermark(c, second_key + 48'd100);
    tick(BANK_DELAY + 2);

    start_index = released_word.size();
    $display("  writing %0d records at %h, %0d at %h, a SYNC and %0d more on core 3", RUN_LENGTH, first_key,
             RUN_LENGTH, second_key, RUN_LENGTH / 2);
    for (int n = 0; n < 2 * RUN_LENGTH + RUN_LENGTH / 2; n++) begin
      if (n == 2 * RUN_LENGTH) write_sync(3, second_key);
      write_address(3, n < RUN_LENGTH ? first_key : second_key);
      if (n % 4 == 3) tick();
    end
    wait_drained(8 * RUN_LENGTH, "run");

    // Measure the rate only with out_ready held high
    carry_index = start_index + RUN_LENGTH;
    sync_index  = carry_index + RUN_LENGTH + 1;
    if (ready == 100 && released_word.size() - start_index != 2 * RUN_LENGTH + RUN_LENGTH / 2 + 2)
      fail($sformatf("run gave %0d words", released_word.size() - start_index));
    else if (ready == 100 && (released_word[carry_index][63:60] != KIND_TIMEBASE ||
                              released_word[sync_index][63:60] != KIND_SYNC))
      fail("merge TIMEBASE or SYNC not where expected in the run");
    else if (ready == 100) begin
      span = released_at[released_at.size() - 1] - released_at[start_index];
      $display("  %0d words in %0d cycles", released_word.size() - start_index, span + 1);
      for (int n = start_index + 1; n < released_word.size(); n++) begin
        int gap = released_at[n] - released_at[n - 1];
        if (n != carry_index && n != carry_index + 1 && n != sync_index && gap != 1)
          fail($sformatf("run word %0d left %0d cycles after the one before", n - start_index, gap));
      end

      // A fold costs at most one release cycle and the merge TIMEBASE one
      // word, so the output queue may hide the fold but never adds to it
      span = released_at[carry_index + 1] - released_at[carry_index - 1];
      $display("  fold with new upper bits: %0d cycles from the record before to the record after", span);
      if (span > 3) fail($sformatf("fold across the carry takes %0d cycles, at most 3 expected", span));
      span = released_at[sync_index] - released_at[sync_index - 1];
      $display("  fold before the SYNC: %0d cycles from the record before to the SYNC", span);
      if (span > 2) fail($sformatf("fold before the SYNC takes %0d cycles, at most 2 expected", span));
    end
    end_case();
  endtask

  // Streams that take turns: two streams on every record, all eight in
  // turn, and runs of three records from each of four streams. The rate
  // must stay at one record a cycle across every switch.
  task automatic case_switch_rate(int ready);
    logic [47:0] base;
    logic [47:0] start;
    int          order [8];
    int          turn;
    int          count;
    int          core;
    int          start_index;
    int          span;
    int          slow;
    int          last;
    string       name;

    begin_case("switch_rate", ready);
    base = 48'h0000_0200_0000;
    join_all(base);

    for (int pattern = 0; pattern < 3; pattern++) begin
      start = base + 48'h1000 * 48'(pattern + 1);
      case (pattern)
        0: begin name = "two streams, a switch every record";  order = '{1, 6, 1, 6, 1, 6, 1, 6}; turn = 1; count = 200; end
        1: begin name = "eight streams, a switch every record"; order = '{0, 1, 2, 3, 4, 5, 6, 7}; turn = 1; count = 240; end
        default: begin name = "four streams, a switch every third record"; order = '{0, 3, 4, 7, 0, 3, 4, 7}; turn = 3;
                       count = 240; end
      endcase

      // Hold nothing back but the streams that take part
      for (int c = 0; c < CORES; c++) set_watermark(c, start + 48'h0f00);
      foreach (order[n]) set_watermark(order[n], start - 48'd1);
      tick(BANK_DELAY + 2);
      wait_drained(200, "switch set-up");

      start_index = released_word.size();
      for (int n = 0; n < count; n++) begin
        core = order[(n / turn) % 8];
        write_address(core, start + 48'(n));
      end
      for (int c = 0; c < CORES; c++) set_watermark(c, start + 48'h0f00);
      wait_drained(8 * count, name);

      // A stream whose bank runs dry holds the others until its watermark
      // is seen, so measure up to the first stream's last record.
      last = count - 1;
      foreach (order[n]) begin
        int final_index;
        final_index = -1;
        for (int k = 0; k < count; k++) if (order[(k / turn) % 8] == order[n]) final_index = k;
        if (final_index < last) last = final_index;
      end

      if (released_word.size() - start_index != count) begin
        fail($sformatf("%s: %0d words, %0d expected", name, released_word.size() - start_index, count));
      end else if (ready == 100) begin
        span = released_at[start_index + last] - released_at[start_index] + 1;
        slow = 0;
        for (int n = start_index + 1; n <= start_index + last; n++)
          if (released_at[n] - released_at[n - 1] != 1) slow++;
        $display("  %s: %0d words in %0d cycles", name, last + 1, span);
        if (slow != 0) fail($sformatf("%s: %0d words left more than a cycle after the one before", name, slow));
      end
    end
    end_case();
  endtask

  // Eight streams with random keys, ties between cores, lagging watermarks
  // and long silent stretches
  task automatic case_release_rule(int ready, logic [7:0] enable, bit faults);
    logic [47:0] now;
    logic [47:0] core_time [CORES];
    int          lag [CORES];
    int          rate [CORES];
    int          silent_until [CORES];
    int          reload_before;
    int          injected = 0;
    string       name;

    name = $sformatf("release_rule enable %h", enable);
    if (faults) name = {name, " with parity faults"};
    begin_case(name, ready);
    core_enable = enable;
    now = 48'h0000_4fff_f000;
    join_all(now);
    now += 48'd16;
    for (int c = 0; c < CORES; c++) begin
      core_time[c] = now;
      lag[c] = random_range(0, 3) * random_range(0, 20);
      rate[c] = c == 6 ? 1 : random_range(4, 30);
      silent_until[c] = 0;
    end
    reload_before = int'(reload_count);

    for (int step = 0; step < 4000; step++) begin
      now += 48'(random_range(0, 3));
      for (int c = 0; c < CORES; c++) begin
        logic [47:0] target;
        if (!enable[c]) continue;
        if (chance(1)) lag[c] = random_range(0, 3) * random_range(0, 20);
        target = now - 48'(lag[c]);
        if (target > core_time[c]) core_time[c] = target;
        if (cycle < silent_until[c]) continue;
        if (chance(1) && random_range(0, 3) == 0) begin
          silent_until[c] = cycle + random_range(50, 300);
          continue;
        end
        if (chance(rate[c]) && queued_entries() < 600) begin
          int count = random_range(1, 4);
          for (int n = 0; n < count; n++) begin
            if (n == 0 && chance(3)) write_sync(c, core_time[c]);
            else write_address(c, core_time[c]);
          end
        end else if (chance(40)) begin
          set_watermark(c, core_time[c]);
        end
      end

      // Corrupt a presented head or next entry for a few cycles
      if (faults && step % 97 == 50) begin
        int core = random_range(0, CORES - 1);
        int index = random_range(0, 1);
        if (enable[core] && visible_entries(core) > index + 1) begin
          corrupt_entry(core, index, 64'd1 << random_range(32, 63), random_range(1, 4));
          injected++;
        end
      end
      tick();
    end

    $display("  %0d records written, draining", address_count);
    for (int c = 0; c < CORES; c++) if (enable[c]) set_watermark(c, now + 48'd1000);
    wait_drained(20000, "drain");
    if (faults) begin
      $display("  %0d corruptions, %0d entries seen bad, HEAD_RELOAD_COUNT %0d", injected, bad_events,
               int'(reload_count) - reload_before);
      if (int'(reload_count) - reload_before < bad_events ||
          int'(reload_count) - reload_before > bad_presentations)
        fail($sformatf("HEAD_RELOAD_COUNT rose by %0d for %0d corrupted entries over %0d head and next cycles",
                       int'(reload_count) - reload_before, bad_events, bad_presentations));
    end
    end_case();
  endtask

  // Watermark ties: {wm_j, j} must exceed the head key
  task automatic case_watermark_ties(int ready);
    logic [47:0] base;
    logic [47:0] held;
    int          count;

    begin_case("watermark_ties", ready);
    base = 48'h0000_0100_0000;
    join_all(base);
    held = base + 48'h100;
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'h1000);
    set_watermark(1, held - 48'd1);
    tick(BANK_DELAY + 2);

    // Core 1's watermark below the head holds it
    count = released_word.size();
    write_address(2, held);
    tick(60);
    if (released_word.size() != count) fail("released while core 1's watermark is below the head");

    // {held, 1} is still below {held, 2}
    set_watermark(1, held);
    tick(60);
    if (released_word.size() != count) fail("released while core 1's watermark equals the head's time");

    // Core 1's own record at the same time goes first
    write_address(1, held);
    set_watermark(1, held + 48'd1);
    wait_released(count + 2, 100, "tie on time");

    // {held + 1, 5} is above {held + 1, 2}, so core 5 does not hold core 2
    count = released_word.size();
    set_watermark(5, held + 48'd1);
    tick(BANK_DELAY + 2);
    write_address(2, held + 48'd1);
    set_watermark(1, held + 48'd2);
    wait_released(count + 1, 60, "higher core at the same watermark");
    set_watermark(5, base + 48'h1000);
    end_case();
  endtask

  // Join wait: cores join late with lower keys, so nothing may leave before the last
  task automatic case_join_wait(int ready);
    logic [47:0] base;
    int          last_sync_cycle;

    begin_case("join_wait", ready);
    base = 48'h0000_0300_0000;
    pulse_capture_start();
    for (int c = 0; c < CORES; c++) begin
      tick(37);
      if (c == CORES - 1) expect_state(c, STATE_WAIT_JOIN, "before the last SYNC");
      write_sync(c, base + 48'd400 - 48'(40 * c));
      write_address(c, base + 48'd420 - 48'(40 * c));
      last_sync_cycle = cycle;
    end
    if (released_word.size() != 0) fail("released before every stream joined");
    tick(BANK_DELAY + 10);
    expect_state(7, STATE_LIVE, "after the last SYNC");
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'd1000);
    wait_drained(2000, "join");
    if (released_word.size() > 0 && released_at[0] < last_sync_cycle + BANK_DELAY)
      fail($sformatf("first word at cycle %0d, before the last SYNC reached its head at %0d", released_at[0],
                     last_sync_cycle + BANK_DELAY));
    end_case();
  endtask

  // Join timeout: two cores miss the join, then rejoin above and below the release key
  task automatic case_join_timeout(int ready);
    logic [47:0] base;
    logic [1:0]  states [CORES];

    begin_case("join_timeout", ready);
    join_timeout = 16'd300;
    base = 48'h0000_0500_0000;
    pulse_capture_start();
    for (int c = 0; c < 6; c++) write_sync(c, base + 48'(c));
    for (int c = 0; c < 6; c++) set_watermark(c, base + 48'd100);
    tick(200);
    if (released_word.size() != 0) fail("released before the join timeout");
    wait_released(1, 200, "join timeout");
    if (released_word.size() > 0) begin
      $display("  first word %0d cycles after the capture start", released_at[0] - start_cycle);
      if (released_at[0] < start_cycle + 300) fail("released before the join timeout expired");
      if (released_at[0] > start_cycle + 300 + 64) fail("join timeout took more than 64 cycles to end the wait");
    end
    wait_drained(1000, "after the timeout");
    states = '{STATE_LIVE, STATE_LIVE, STATE_LIVE, STATE_LIVE, STATE_LIVE, STATE_LIVE, STATE_CLOSED, STATE_CLOSED};
    expect_states(states, "after the join timeout");

    // Core 6 rejoins above the release key: a GAP with range start 0
    write_address(1, base + 48'd1000);
    for (int c = 0; c < 6; c++) set_watermark(c, base + 48'd5000);
    wait_drained(1000, "release key moved");
    expect_merge(6, EXPECT_MERGE_GAP, base + 48'd3000);
    write_sync(6, base + 48'd3000);
    set_watermark(6, base + 48'd5000);
    wait_drained(1000, "core 6 rejoins");
    expect_state(6, STATE_LIVE, "core 6 rejoined");

    // Core 7 rejoins below it: the GAP takes the release key's timestamp, the SYNC is discarded
    expect_merge(7, EXPECT_MERGE_GAP, base + 48'd500);
    write_sync(7, base + 48'd500, fate_by_key(7, base + 48'd500));
    write_address(7, base + 48'd2000, fate_by_key(7, base + 48'd2000));
    write_address(7, base + 48'd3500, fate_by_key(7, base + 48'd3500));
    set_watermark(7, base + 48'd5000);
    wait_drained(1000, "core 7 rejoins");
    expect_state(7, STATE_LIVE, "core 7 rejoined");
    if (raised_gaps == 0) fail("no GAP was raised to the release key");
    end_case();
  endtask

  // Gap rules: GAP and OPEN_GAP below the release key, range starts, stall closes
  task automatic case_gap_rules(int ready);
    logic [47:0] base;
    logic [47:0] key;
    logic [47:0] stalled_at;
    int          raised_before;

    begin_case("gap_rules", ready);
    stall_limit = 16'd200;
    base = 48'h0000_2000_0000;
    join_all(base);

    // Core 4 closes above the release key, so its OPEN_GAP keeps its own time
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'd40);
    write_open_gap(4, base + 48'd20, CAUSE_OVERFLOW);
    wait_drained(500, "core 4 closes");
    expect_state(4, STATE_CLOSED, "after OPEN_GAP(OVERFLOW)");

    // The others move the release key to {base + 500, 6}
    for (int c = 0; c < CORES; c++) if (c != 4) set_watermark(c, base + 48'd600);
    write_address(6, base + 48'd500);
    wait_drained(500, "release key moved");

    // Core 4 resumes below it: its GAP takes the release key's timestamp on core 4
    $display("  core 4 rejoins below release key %h", key_released);
    raised_before = raised_gaps;
    write_resume(4, base + 48'd300, base[31:0] + 32'd20, EXPECT_RELEASE, EXPECT_DISCARD);
    write_address(4, base + 48'd400, EXPECT_DISCARD);

    // It overflows again while still behind, and resumes behind once more
    write_open_gap(4, base + 48'd450, CAUSE_DECODE_ERROR);
    write_resume(4, base + 48'd460, base[31:0] + 32'd450, EXPECT_RELEASE, EXPECT_DISCARD);
    write_address(4, base + 48'd480, EXPECT_DISCARD);
    write_address(4, base + 48'd900);
    for (int c = 0; c < CORES; c++) if (c != 4) set_watermark(c, base + 48'd2000);
    set_watermark(4, base + 48'd950);
    wait_drained(1000, "core 4 behind the release key");
    if (raised_gaps - raised_before != 3) fail($sformatf("%0d gaps raised, expected 3", raised_gaps - raised_before));
    expect_state(4, STATE_LIVE, "core 4 after its resume");

    // Core 2 stalls at its watermark
    for (int c = 0; c < CORES; c++) if (c != 2) set_watermark(c, base + 48'd2100);
    stalled_at = base + 48'd2050;
    set_watermark(2, stalled_at);
    expect_merge(2, EXPECT_STALL, stalled_at);
    for (int step = 0; step < 8; step++) begin
      tick(50);
      for (int c = 0; c < CORES; c++) if (c != 2) set_watermark(c, base + 48'd2100 + 48'(step));
    end
    wait_drained(1000, "core 2 stalls");
    expect_state(2, STATE_CLOSED, "after the stall");
    if (stall_released_at[2] < 0) fail("no OPEN_GAP(STALL) for core 2");
    else begin
      $display("  OPEN_GAP(STALL) %0d cycles after the watermark stopped", stall_released_at[2] - wm_changed_at[2]);
      if (stall_released_at[2] < wm_changed_at[2] + 200) fail("OPEN_GAP(STALL) before the stall limit");
      if (stall_released_at[2] > wm_changed_at[2] + 200 + 64) fail("OPEN_GAP(STALL) more than 64 cycles late");
    end

    // The release key moves on, and core 2 resumes behind it with an ADDRESS
    write_address(6, base + 48'd3000);
    for (int c = 0; c < CORES; c++) if (c != 2) set_watermark(c, base + 48'd4000);
    wait_drained(1000, "release key moved");
    raised_before = raised_gaps;
    key = stalled_at + 48'd50;
    expect_merge(2, EXPECT_MERGE_GAP, key);
    write_address(2, key, fate_by_key(2, key));
    write_address(2, base + 48'd3100, fate_by_key(2, base + 48'd3100));
    set_watermark(2, base + 48'd3200);
    wait_drained(1000, "core 2 rejoins");
    if (raised_gaps - raised_before != 1) fail("GAP after the stall was not raised");
    expect_state(2, STATE_LIVE, "core 2 after its rejoin");

    // Core 5 stalls, its parser's OPEN_GAP is dropped, and its parser's GAP rejoins below
    for (int c = 0; c < CORES; c++) if (c != 5) set_watermark(c, base + 48'd4100);
    stalled_at = base + 48'd4050;
    set_watermark(5, stalled_at);
    expect_merge(5, EXPECT_STALL, stalled_at);
    for (int step = 0; step < 8; step++) begin
      tick(50);
      for (int c = 0; c < CORES; c++) if (c != 5) set_watermark(c, base + 48'd4100 + 48'(step));
    end
    wait_drained(1000, "core 5 stalls");
    write_address(6, base + 48'd5000);
    for (int c = 0; c < CORES; c++) if (c != 5) set_watermark(c, base + 48'd6000);
    wait_drained(1000, "release key moved");
    raised_before = raised_gaps;
    write_open_gap(5, stalled_at + 48'd10, CAUSE_FRAME_LOSS, EXPECT_DROP);
    write_resume(5, stalled_at + 48'd20, stalled_at[31:0] + 32'd10, EXPECT_RELEASE, EXPECT_DISCARD);
    write_address(5, base + 48'd5100);
    set_watermark(5, base + 48'd5200);
    wait_drained(1000, "core 5 rejoins");
    if (raised_gaps - raised_before != 1) fail("parser GAP after the stall was not raised");

    // Cores 1 and 7 stall, then rejoin at the release key's timestamp, below and above it by core
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'd6100);
    stalled_at = base + 48'd6150;
    for (int c = 1; c < CORES; c += 6) begin
      set_watermark(c, stalled_at);
      expect_merge(c, EXPECT_STALL, stalled_at);
    end
    for (int step = 0; step < 8; step++) begin
      tick(50);
      for (int c = 2; c < CORES - 1; c++) set_watermark(c, base + 48'd6200 + 48'(step));
      set_watermark(0, base + 48'd6200 + 48'(step));
    end
    wait_drained(1000, "cores 1 and 7 stall");
    key = base + 48'd6300;
    write_address(6, key);
    for (int c = 0; c < CORES; c++) if (c != 1 && c != 7) set_watermark(c, base + 48'd6400);
    wait_drained(1000, "release key moved");
    raised_before = raised_gaps;
    for (int c = 1; c < CORES; c += 6) begin
      expect_merge(c, EXPECT_MERGE_GAP, key);
      write_address(c, key, fate_by_key(c, key));
      write_address(c, key + 48'd10, fate_by_key(c, key + 48'd10));
      set_watermark(c, key + 48'd20);
    end
    wait_drained(1000, "cores 1 and 7 rejoin");
    if (raised_gaps - raised_before != 1) fail($sformatf("%0d gaps raised at the tie, expected 1", raised_gaps - raised_before));

    // A GAP above the release key keeps its own time and carries the last range start
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'd7000);
    write_open_gap(3, base + 48'd6600, CAUSE_OVERFLOW);
    wait_drained(1000, "core 3 closes");
    write_resume(3, base + 48'd6700, base[31:0] + 32'd6600, EXPECT_RELEASE, EXPECT_RELEASE);
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'd7500);
    end_case();
  endtask

  // Clock loss: every stream closes, the merge drains, and the processor restarts low
  task automatic case_drain_epoch(int ready);
    logic [47:0] base;
    logic [47:0] restart;
    logic [47:0] core_time [CORES];
    logic [1:0]  states [CORES];
    int          last_gap_cycle;
    int          count;

    begin_case("drain_epoch", ready);
    base = 48'h0000_7fff_ff00;
    join_all(base);
    for (int c = 0; c < CORES; c++) core_time[c] = base + 48'd16;

    // Traffic across a carry into bit 24
    for (int step = 0; step < 400; step++) begin
      for (int c = 0; c < CORES; c++) begin
        core_time[c] += 48'(random_range(0, 2));
        if (chance(30)) write_address(c, core_time[c]);
        else set_watermark(c, core_time[c]);
      end
      tick();
    end

    // Loss: each parser closes at its last timestamp, nothing new arrives
    $display("  clock loss at cycle %0d", cycle);
    clock_loss = 1'b1;
    tick(3);
    for (int c = 0; c < CORES; c++) write_open_gap(c, core_time[c], CAUSE_CLOCK_LOSS);
    wait_drained(5000, "drain");
    states = '{default: STATE_WAIT_JOIN};
    wait_states(states, 200, "after the drain");
    tick(50);
    clock_loss = 1'b0;
    tick(100);

    // The processor was reset: the first GAP is below the release key, so an EPOCH follows
    restart = 48'h0000_0000_0200;
    epochs_allowed = 1;
    stimulus_epoch = 1;
    count = released_word.size();
    for (int c = 0; c < CORES; c++) begin
      write_resume(c, restart + 48'(3 * c), core_time[c][31:0], EXPECT_RELEASE, EXPECT_RELEASE);
      last_gap_cycle = cycle;
      tick(30);
    end
    for (int c = 0; c < CORES; c++) set_watermark(c, restart + 48'd100);
    wait_drained(2000, "after the restart");
    for (int n = count; n < released_word.size(); n++)
      if (released_word[n][63:60] != KIND_EPOCH && released_at[n] < last_gap_cycle + BANK_DELAY)
        fail($sformatf("word %s released before the last stream rejoined", show(released_word[n])));

    // A second loss with the timestamps going on gives no EPOCH
    for (int c = 0; c < CORES; c++) core_time[c] = restart + 48'd100;
    for (int step = 0; step < 100; step++) begin
      for (int c = 0; c < CORES; c++) begin
        core_time[c] += 48'(random_range(0, 2));
        if (chance(20)) write_address(c, core_time[c]);
      end
      tick();
    end
    clock_loss = 1'b1;
    tick(3);
    for (int c = 0; c < CORES; c++) write_open_gap(c, core_time[c], CAUSE_CLOCK_LOSS);
    wait_drained(5000, "second drain");
    wait_states(states, 200, "after the second drain");
    tick(50);
    clock_loss = 1'b0;
    tick(100);
    for (int c = 0; c < CORES; c++) begin
      write_resume(c, restart + 48'h1000 + 48'(5 * c), core_time[c][31:0], EXPECT_RELEASE, EXPECT_RELEASE);
      tick(10);
    end
    for (int c = 0; c < CORES; c++) set_watermark(c, restart + 48'h2000);
    end_case();
  endtask

  // Uncorrectable heads: a marked OPEN_GAP at the release key, then the discard to the next SYNC or GAP
  task automatic case_uncorrectable(int ready);
    logic [47:0] base;
    logic [47:0] key;
    int          count;

    begin_case("uncorrectable", ready);
    base = 48'h0000_0a00_0000;
    join_all(base);
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'd1000);
    set_watermark(2, base + 48'd1003);
    write_address(6, base + 48'd200);
    wait_drained(500, "release key moved");

    // Core 1's good head waits for core 2 while the uncorrectable entry sits behind it
    write_address(1, base + 48'd1005);
    write_uncorrectable(1, EXPECT_UNCORRECTABLE);
    write_address(1, base + 48'd1010, EXPECT_LOST);
    write_uncorrectable(1, EXPECT_LOST);
    write_address(1, base + 48'd1020, EXPECT_LOST);
    write_record(1, KIND_ADDRESS, 48'h0000_0b00_0000, 32'h1111_0000, EXPECT_LOST);
    key = base + 48'd1030;
    expect_merge(1, EXPECT_MERGE_GAP, key);
    write_timebase(1, key, EXPECT_LOST_TIMEBASE);
    write_record(1, KIND_SYNC, key, 32'h5100_0000);
    write_address(1, base + 48'd1040);
    set_watermark(1, base + 48'd1050);
    count = released_word.size();
    tick(40);
    if (released_word.size() != count) fail("released while the uncorrectable entry was only the next entry");
    set_watermark(2, base + 48'd2000);
    for (int c = 0; c < CORES; c++) if (c != 1) set_watermark(c, base + 48'd2000);
    wait_drained(1000, "core 1");
    expect_state(1, STATE_LIVE, "core 1 after the SYNC");

    // Core 3 reopens at its parser's GAP instead
    write_uncorrectable(3, EXPECT_UNCORRECTABLE);
    write_address(3, base + 48'd2010, EXPECT_LOST);
    write_timebase(3, base + 48'd2020, EXPECT_LOST_TIMEBASE);
    write_record(3, KIND_GAP, base + 48'd2020, base[31:0] + 32'd2010);
    write_record(3, KIND_SYNC, base + 48'd2020, 32'h5300_0000);
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'd3000);
    wait_drained(1000, "core 3");
    end_case();
  endtask

  // Parity failures on heads, next entries and a watermark
  task automatic case_parity(int ready);
    logic [47:0] base;
    int          reload_before;
    int          count;

    begin_case("parity", ready);
    base = 48'h0000_0c00_0000;
    join_all(base);
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'h4000);
    set_watermark(5, base + 48'h50);
    tick(BANK_DELAY + 2);
    reload_before = int'(reload_count);

    // Core 0's head would read lower than everything, core 3's next entry too
    for (int n = 0; n < 4; n++) write_address(0, base + 48'h100 + 48'(n));
    for (int n = 0; n < 4; n++) write_address(3, base + 48'h100 + 48'(n));
    tick(BANK_DELAY + 4);
    corrupt_entry(0, 0, 64'd1 << 40, 12);
    corrupt_entry(3, 1, 64'd1 << 40, 12);
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'h1000);
    wait_drained(500, "head and next faults");

    // Core 5's watermark reads higher than it is while core 2 waits for it
    for (int c = 0; c < CORES; c++) set_watermark(c, base + 48'h4000);
    set_watermark(5, base + 48'h2000);
    tick(BANK_DELAY + 2);
    write_address(2, base + 48'h2100);
    tick(BANK_DELAY + 2);
    count = released_word.size();
    corrupt_watermark(5, 48'h1000, 8);
    tick(20);
    if (released_word.size() != count) fail("released against a watermark that failed its check");
    write_address(5, base + 48'h2050);
    set_watermark(2, base + 48'h4000);
    set_watermark(5, base + 48'h4000);
    wait_drained(500, "watermark fault");

    $display("  %0d corrupted entries over %0d head and next cycles, HEAD_RELOAD_COUNT %0d", bad_events,
             bad_presentations, int'(reload_count) - reload_before);
    if (int'(reload_count) - reload_before < bad_events ||
        int'(reload_count) - reload_before > bad_presentations)
      fail("HEAD_RELOAD_COUNT does not count the corrupted entries");
    end_case();
  endtask

  // Run every case, then the summary

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    errors = 0;
    address_count = 0;

    case_single_stream_run(100);
    case_single_stream_run(70);
    case_release_rule(100, 8'hff, 1'b0);
    case_release_rule(70, 8'hdf, 1'b0);
    case_release_rule(70, 8'hff, 1'b1);
    case_watermark_ties(100);
    case_watermark_ties(70);
    case_join_wait(70);
    case_join_timeout(70);
    case_gap_rules(100);
    case_gap_rules(70);
    case_drain_epoch(70);
    case_uncorrectable(70);
    case_parity(100);
    case_parity(70);
    case_switch_rate(100);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "merge unit test failed");
    $finish;
  end

endmodule
