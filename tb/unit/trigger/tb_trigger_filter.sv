// Trigger and filter unit testbench

module tb_trigger_filter;
  import eltanin_pkg::*;

  localparam int RANGES  = 4;
  localparam int ENTRIES = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // device under test
  logic        in_valid;
  logic [63:0] in_record;
  logic [7:0]  in_parity;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_record;
  logic [7:0]  out_parity;
  logic        out_ready;
  logic [47:0] watermark [NUM_CORES];
  logic [5:0]  watermark_parity [NUM_CORES];
  logic        all_closed_empty;
  logic        feed_idle;
  logic        error_line;
  logic        watchdog_line;
  logic        start;
  logic        keep_key;
  logic        arm_command;
  logic        disarm_command;
  logic        host_trigger;
  logic        clear_counts;
  logic        count_enable;
  logic [31:0] post_trigger_count;
  logic [31:0] pretrigger_count;
  logic        arm_mode;
  logic [2:1]  line_polarity;
  logic [5:1]  source_enable;
  logic [7:0]  filter_core_mask;
  logic [1:0]  filter_kind_mask;
  logic [31:0] filter_low  [RANGES];
  logic [31:0] filter_high [RANGES];
  logic [RANGES-1:0] filter_range_enable;
  logic        table_write;
  logic [3:0]  table_address;
  logic [63:0] table_data;
  logic        scrub_read;
  logic [3:0]  scrub_address;
  logic        scrub_ack;
  logic [71:0] scrub_word;
  logic        scrub_write;
  logic [71:0] scrub_write_word;
  logic        scrub_dropped;
  logic        capturing;
  logic        capture_done;
  logic [2:0]  trigger_state;
  logic [3:0]  trigger_source;
  logic [5:1]  fired_sources;
  logic [31:0] post_remaining;
  logic [47:0] wait_key;
  logic [31:0] ignored_count;
  logic [31:0] error_line_count;
  logic [31:0] watchdog_line_count;
  logic [31:0] not_forwarded_count;
  logic [31:0] match_hit_count  [ENTRIES];
  logic [31:0] core_drop_count  [NUM_CORES];
  logic [31:0] range_drop_count [RANGES];
  logic [15:0] table_lost;
  logic [31:0] table_corrected_count;
  logic        table_uncorrectable;
  logic        count_read;
  logic [4:0]  count_index;
  logic        count_ack;
  logic [31:0] count_data;
  logic [31:0] count_corrected_count;
  logic [31:0] count_uncorrectable_count;
  logic        count_uncorrectable;
  logic        vote_mismatch;

  trigger_filter dut (.*);

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int plant  = 0;
  int uncorrectable_seen;
  int dropped_seen;
  int count_uncorrectable_seen;

  // stimulus queue and received words
  logic [63:0] sending  [$];
  logic [7:0]  bad_byte [$];
  logic [63:0] received [$];
  logic        parity_marks;   // mark a word whose parity fails, as the record FIFO does

  function automatic logic [63:0] make(input logic [3:0] kind, input int core, input logic [23:0] time_low,
                                       input logic [31:0] payload);
    return {kind, 3'(core), 1'b0, time_low, payload};
  endfunction

  function automatic logic [63:0] trigger_word(input logic [63:0] keyed, input logic [3:0] source);
    return {KIND_TRIGGER, keyed[59:57], 1'b0, keyed[55:32], source, 28'd0};
  endfunction

  task automatic send(input logic [63:0] word, input logic [7:0] flip = 8'h00);
    sending.push_back(word);
    bad_byte.push_back(flip);
  endtask

  task automatic error(input string text);
    $display("  error: %s", text);
    errors++;
  endtask

  // drive the stream
  always @(negedge clk) begin
    if (in_valid && in_ready_seen && sending.size() != 0) begin
      void'(sending.pop_front());
      void'(bad_byte.pop_front());
    end
    in_valid  = sending.size() != 0;
    in_record = in_valid ? sending[0] : 64'd0;
    in_parity = in_valid ? byte_parity64(sending[0]) ^ bad_byte[0] : 8'd0;
  end

  logic in_ready_seen;
  always @(posedge clk) in_ready_seen <= in_ready;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (parity_marks)
        received.push_back(out_record | ((out_parity != byte_parity64(out_record)) ? 64'h1 << 56 : 64'h0));
      else
        received.push_back(out_record);
      if (!parity_marks && out_parity != byte_parity64(out_record))
        error($sformatf("output parity wrong on %h", out_record));
    end
    if (table_uncorrectable) uncorrectable_seen++;
    if (scrub_dropped)       dropped_seen++;
    if (count_uncorrectable) count_uncorrectable_seen++;
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // wait until the stream has drained through the unit
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 12) begin
      @(negedge clk);
      quiet = (sending.size() == 0 && !out_valid) ? quiet + 1 : 0;
    end
  endtask

  task automatic set_watermark(input int core, input logic [47:0] value);
    watermark[core]        = value;
    watermark_parity[core] = byte_parity48(value);
  endtask

  task automatic reset_unit();
    rst = 1'b1;
    sending.delete();
    bad_byte.delete();
    in_valid = 1'b0;
    all_closed_empty = 1'b0;
    feed_idle        = 1'b0;
    error_line       = 1'b0;
    watchdog_line    = 1'b0;
    start            = 1'b0;
    keep_key         = 1'b0;
    parity_marks     = 1'b0;
    arm_command      = 1'b0;
    disarm_command   = 1'b0;
    host_trigger     = 1'b0;
    clear_counts     = 1'b0;
    count_enable     = 1'b1;
    post_trigger_count = 32'd1000;
    pretrigger_count   = 32'd0;
    arm_mode         = 1'b1;
    line_polarity    = 2'b00;
    source_enable    = 5'b11111;
    filter_core_mask = 8'h00;
    filter_kind_mask = 2'b00;
    filter_range_enable = '0;
    for (int r = 0; r < RANGES; r++) begin
      filter_low[r]  = '0;
      filter_high[r] = '0;
    end
    table_write      = 1'b0;
    table_address    = '0;
    table_data       = '0;
    scrub_read       = 1'b0;
    scrub_address    = '0;
    scrub_write      = 1'b0;
    scrub_write_word = '0;
    count_read       = 1'b0;
    count_index      = '0;
    out_ready        = 1'b1;
    for (int c = 0; c < NUM_CORES; c++) set_watermark(c, 48'd0);
    cycles(4);
    rst = 1'b0;
    cycles(4);
    received.delete();
    errors = 0;
    uncorrectable_seen = 0;
    count_uncorrectable_seen = 0;
  endtask

  // wait until every event has been added to its stored word, two visits
  task automatic wait_counts();
    cycles(40);
  endtask

  task automatic start_capture();
    pulse(start);
    cycles(2);
  endtask

  task automatic expect_words(input string name, input logic [63:0] expected [$]);
    if (received.size() != expected.size())
      error($sformatf("%s: %0d words written, %0d expected", name, received.size(), expected.size()));
    for (int n = 0; n < expected.size() && n < received.size(); n++)
      if (received[n] !== expected[n])
        error($sformatf("%s: word %0d is %h, expected %h", name, n, received[n], expected[n]));
    received.delete();
  endtask

  task automatic expect_value(input string name, input longint value, input longint expected);
    if (value != expected) error($sformatf("%s is %0d, expected %0d", name, value, expected));
  endtask

  task automatic finish_case(input string name);
    if (vote_mismatch) error("vote mismatch");
    if (errors == 0) begin
      passed++;
      $display("case %s: pass", name);
    end else begin
      failed++;
      $display("case %s: FAIL (%0d errors)", name, errors);
    end
  endtask

  task automatic write_entry(input int entry, input logic [31:0] low, input logic [31:0] high,
                             input logic [10:0] control);
    @(negedge clk);
    table_write   = 1'b1;
    table_address = 4'(2 * entry);
    table_data    = {high, low};
    @(negedge clk);
    table_address = 4'(2 * entry + 1);
    table_data    = {53'd0, control};
    @(negedge clk);
    table_write   = 1'b0;
  endtask

  task automatic scrub_fetch(input int address, output logic [71:0] word);
    @(negedge clk);
    scrub_read    = 1'b1;
    scrub_address = 4'(address);
    @(negedge clk);
    scrub_read = 1'b0;
    while (!scrub_ack) @(negedge clk);
    word = scrub_word;
  endtask

  task automatic scrub_store(input logic [71:0] word);
    @(negedge clk);
    scrub_write      = 1'b1;
    scrub_write_word = word;
    @(negedge clk);
    scrub_write = 1'b0;
  endtask

  // counters alone, for events on every counter in every cycle
  logic              rate_rst;
  logic [24:0]       rate_events [3];
  logic              rate_ack;
  logic [31:0]       rate_data;
  logic [31:0]       rate_count [27];
  logic              rate_corrected;
  logic              rate_uncorrectable;
  logic              rate_mismatch;

  trigger_counters #(.EVENTS(25)) rate_counters (
    .clk           (clk),
    .rst           (rate_rst),
    .clear         (1'b0),
    .event_pulse   (rate_events),
    .read          (1'b0),
    .read_index    (5'd0),
    .read_ack      (rate_ack),
    .read_count    (rate_data),
    .count         (rate_count),
    .corrected     (rate_corrected),
    .uncorrectable (rate_uncorrectable),
    .mismatch      (rate_mismatch)
  );

  // wait until the counter word is just written, so that it stays out of
  // flight for the next nine cycles
  task automatic after_visit(input int word);
    do @(negedge clk); while (dut.counters.current.write_word != 4'(word));
    @(negedge clk);
  endtask

  task automatic read_count(input int index, output logic [31:0] value);
    @(negedge clk);
    count_read  = 1'b1;
    count_index = 5'(index);
    @(negedge clk);
    count_read = 1'b0;
    while (!count_ack) @(negedge clk);
    value = count_data;
  endtask

  logic [63:0] expected [$];
  logic [63:0] word_a, word_b, word_c, word_d, word_e, word_f;
  logic [71:0] stored;
  logic [71:0] again;
  logic [31:0] value;
  int          rate_cycles;
  int          pending_low;
  int          upsets;

  // the word that an upset of a time bit leaves, marked by its failing parity
  task automatic note_upset(input logic [63:0] word, input int at);
    for (int n = 0; n < expected.size(); n++)
      if (expected[n] == word) expected[n] = (word ^ (64'h1 << at)) | (64'h1 << 56);
    upsets++;
  endtask

  initial begin
    void'($value$plusargs("plant=%d", plant));
    if (plant == 1) $display("planted fault 1: the filter range test drives a payload one above its range");
    if (plant == 2) $display("planted fault 2: the single-bit counter error is planted as a double-bit error");
    if (plant == 3) $display("planted fault 3: one pending count of the rate test is upset in all three copies");
    if (plant == 4) $display("planted fault 4: each record upset inverts the parity of its byte as well");
    if (plant == 5) $display("planted fault 5: the start that ends the reset does not keep the release key");

    // ------------------------------------------------------------ forwarding
    reset_unit();
    expect_value("state after reset", trigger_state, 0);
    send(make(KIND_ADDRESS, 1, 24'h10, 32'h100));
    settle();
    expect_words("idle", '{});
    wait_counts();
    expect_value("NOT_FORWARDED_COUNT", not_forwarded_count, 1);
    start_capture();
    expect_value("state after start", trigger_state, 2);
    word_a = make(KIND_ADDRESS, 3, 24'h20, 32'h200);
    word_b = make(KIND_SYNC, 4, 24'h21, 32'h204);
    send(word_a);
    send(word_b);
    settle();
    expected = '{make(KIND_TIMEBASE, 3, 24'h20, 32'h0), word_a, word_b};
    expect_words("forwarding", expected);
    finish_case("forwarding");

    // ------------------------------------------------------------ host command and count
    reset_unit();
    post_trigger_count = 32'd2;
    start_capture();
    word_a = make(KIND_ADDRESS, 2, 24'h30, 32'h1);
    send(make(KIND_TIMEBASE, 2, 24'h30, 32'h5));
    send(word_a);
    settle();
    pulse(host_trigger);
    word_b = make(KIND_ADDRESS, 2, 24'h31, 32'h2);
    word_c = make(KIND_ADDRESS, 5, 24'h31, 32'h3);
    word_d = make(KIND_ADDRESS, 6, 24'h32, 32'h4);
    send(word_b);
    send(word_c);
    send(word_d);
    settle();
    expected = '{make(KIND_TIMEBASE, 2, 24'h30, 32'h5), word_a, trigger_word(word_a, TRIGGER_HOST), word_b, word_c};
    expect_words("host command", expected);
    expect_value("TRIGGER_STATUS state", trigger_state, 5);
    expect_value("capture done", capture_done, 1);
    wait_counts();
    expect_value("NOT_FORWARDED_COUNT", not_forwarded_count, 1);
    pulse(host_trigger);
    cycles(4);
    wait_counts();
    expect_value("IGNORED_TRIGGER_COUNT", ignored_count, 1);
    finish_case("host_command");

    // ------------------------------------------------------------ line acceptance and polarity
    reset_unit();
    line_polarity = 2'b01;   // error line active low
    error_line    = 1'b1;
    cycles(3);
    start_capture();
    send(make(KIND_TIMEBASE, 0, 24'h1, 32'h0));
    word_a = make(KIND_ADDRESS, 0, 24'h1, 32'h10);
    send(word_a);
    settle();
    // one decode cycle at the active level must not fire
    @(negedge clk) error_line = 1'b0;
    @(negedge clk) error_line = 1'b1;
    cycles(6);
    wait_counts();
    expect_value("ERROR_LINE_COUNT after a glitch", error_line_count, 0);
    expect_value("state after a glitch", trigger_state, 2);
    // a watchdog pulse of two cycles at its (high) active level fires
    source_enable[2] = 1'b0;
    @(negedge clk) watchdog_line = 1'b1;
    cycles(2);
    @(negedge clk) watchdog_line = 1'b0;
    cycles(6);
    wait_counts();
    expect_value("WATCHDOG_LINE_COUNT", watchdog_line_count, 1);
    expect_value("state after a disabled source", trigger_state, 2);
    // count a held line once, and a one-cycle return not at all
    @(negedge clk) watchdog_line = 1'b1;
    cycles(10);
    @(negedge clk) watchdog_line = 1'b0;
    @(negedge clk) watchdog_line = 1'b1;
    @(negedge clk) watchdog_line = 1'b0;
    cycles(6);
    wait_counts();
    expect_value("WATCHDOG_LINE_COUNT after a held line", watchdog_line_count, 2);
    // count a return of two cycles again
    @(negedge clk) watchdog_line = 1'b1;
    cycles(2);
    @(negedge clk) watchdog_line = 1'b0;
    cycles(6);
    wait_counts();
    expect_value("WATCHDOG_LINE_COUNT after a second pulse", watchdog_line_count, 3);
    @(negedge clk) error_line = 1'b0;
    cycles(2);
    @(negedge clk) error_line = 1'b1;
    all_closed_empty = 1'b1;
    feed_idle        = 1'b1;
    cycles(12);
    wait_counts();
    expect_value("ERROR_LINE_COUNT", error_line_count, 1);
    expect_value("TRIGGER source", trigger_source, TRIGGER_ERROR_LINE);
    expect_value("state after the error line", trigger_state, 4);
    settle();
    expected = '{make(KIND_TIMEBASE, 0, 24'h1, 32'h0), word_a, trigger_word(word_a, TRIGGER_ERROR_LINE)};
    expect_words("error line", expected);
    finish_case("line_acceptance");

    // ------------------------------------------------------------ W and the line count
    reset_unit();
    post_trigger_count = 32'd2;
    start_capture();
    set_watermark(0, 48'h100);
    set_watermark(1, 48'h300);
    cycles(4);
    word_a = make(KIND_ADDRESS, 0, 24'h50, 32'h1);
    send(make(KIND_TIMEBASE, 0, 24'h50, 32'h0));
    send(word_a);
    settle();
    @(negedge clk) watchdog_line = 1'b1;
    cycles(3);
    // a watermark that moves after the assertion is not part of W
    set_watermark(1, 48'h500);
    cycles(10);
    expect_value("WAIT_KEY", wait_key, 48'h300);
    word_b = make(KIND_ADDRESS, 1, 24'h200, 32'h2);
    word_c = make(KIND_ADDRESS, 1, 24'h300, 32'h3);
    word_d = make(KIND_ADDRESS, 0, 24'h300, 32'h4);
    word_e = make(KIND_ADDRESS, 1, 24'h301, 32'h5);
    word_f = make(KIND_ADDRESS, 1, 24'h302, 32'h6);
    send(word_b);
    send(word_c);
    send(word_d);
    expect_value("state while waiting", trigger_state, 3);
    send(word_e);
    send(word_f);
    send(make(KIND_ADDRESS, 1, 24'h303, 32'h7));
    settle();
    expected = '{make(KIND_TIMEBASE, 0, 24'h50, 32'h0), word_a, trigger_word(word_a, TRIGGER_WATCHDOG_LINE),
                 word_b, word_c, word_d, word_e, word_f};
    expect_words("watchdog line", expected);
    expect_value("state", trigger_state, 5);
    finish_case("line_count_at_w");

    // ------------------------------------------------------------ records queued while W is noted
    reset_unit();
    post_trigger_count = 32'd2;
    start_capture();
    set_watermark(0, 48'h100);
    set_watermark(1, 48'h300);
    cycles(4);
    word_a = make(KIND_ADDRESS, 0, 24'h50, 32'h1);
    send(make(KIND_TIMEBASE, 0, 24'h50, 32'h0));
    send(word_a);
    settle();
    out_ready = 1'b0;
    @(negedge clk) watchdog_line = 1'b1;
    // these were compared against the old bound and must be compared again
    send(word_b);
    send(word_c);
    send(word_d);
    send(word_e);
    send(word_f);
    send(make(KIND_ADDRESS, 1, 24'h303, 32'h7));
    cycles(20);
    out_ready = 1'b1;
    settle();
    expect_value("WAIT_KEY", wait_key, 48'h300);
    expected = '{make(KIND_TIMEBASE, 0, 24'h50, 32'h0), word_a, trigger_word(word_a, TRIGGER_WATCHDOG_LINE),
                 word_b, word_c, word_d, word_e, word_f};
    expect_words("queued at the note", expected);
    finish_case("queued_at_note");

    // ------------------------------------------------------------ W since the last EPOCH
    reset_unit();
    post_trigger_count = 32'd1;
    start_capture();
    set_watermark(2, 48'h9000);
    set_watermark(3, 48'h8000);
    cycles(4);
    send(make(KIND_TIMEBASE, 2, 24'h10, 32'h0));
    send(make(KIND_ADDRESS, 2, 24'h10, 32'h1));
    send(make(KIND_EPOCH, 0, 24'h0, 32'h1));
    settle();
    // only core 3 moves after the EPOCH; core 2 keeps its old value
    set_watermark(3, 48'h40);
    cycles(4);
    received.delete();
    @(negedge clk) watchdog_line = 1'b1;
    cycles(12);
    expect_value("WAIT_KEY after the EPOCH", wait_key, 48'h40);
    word_a = make(KIND_ADDRESS, 3, 24'h40, 32'h2);
    word_b = make(KIND_ADDRESS, 3, 24'h41, 32'h3);
    send(word_a);
    send(word_b);
    send(make(KIND_ADDRESS, 3, 24'h42, 32'h4));
    settle();
    // no keyed record since the EPOCH: the TRIGGER takes time 0 and core 0
    expected = '{make(KIND_TRIGGER, 0, 24'h0, {TRIGGER_WATCHDOG_LINE, 28'd0}), word_a, word_b};
    expect_words("W after EPOCH", expected);
    finish_case("w_since_epoch");

    // ------------------------------------------------------------ start by drain
    reset_unit();
    post_trigger_count = 32'd1;
    start_capture();
    set_watermark(0, 48'h7000);
    cycles(4);
    send(make(KIND_TIMEBASE, 0, 24'h10, 32'h0));
    word_a = make(KIND_GAP, 0, 24'h10, 32'h10);
    send(word_a);
    settle();
    @(negedge clk) error_line = 1'b1;
    cycles(12);
    expect_value("state before the drain", trigger_state, 3);
    all_closed_empty = 1'b1;
    feed_idle        = 1'b1;
    cycles(4);
    expect_value("state after the drain", trigger_state, 4);
    word_b = make(KIND_SYNC, 0, 24'h20, 32'h20);
    send(word_b);
    send(make(KIND_SYNC, 0, 24'h21, 32'h21));
    settle();
    expected = '{make(KIND_TIMEBASE, 0, 24'h10, 32'h0), word_a, trigger_word(word_a, TRIGGER_ERROR_LINE), word_b};
    expect_words("drain", expected);
    finish_case("line_count_at_drain");

    // ------------------------------------------------------------ no TRIGGER after a merge TIMEBASE
    reset_unit();
    start_capture();
    word_a = make(KIND_ADDRESS, 1, 24'hfffff0, 32'h1);
    send(make(KIND_TIMEBASE, 1, 24'hfffff0, 32'h0));
    send(word_a);
    settle();
    out_ready = 1'b0;
    word_b = make(KIND_ADDRESS, 1, 24'hfffff8, 32'h2);
    word_c = make(KIND_TIMEBASE, 1, 24'h000004, 32'h1);
    word_d = make(KIND_ADDRESS, 1, 24'h000004, 32'h3);
    send(word_b);
    send(word_c);
    send(word_d);
    cycles(10);
    pulse(host_trigger);
    cycles(2);
    out_ready = 1'b1;
    settle();
    expected = '{make(KIND_TIMEBASE, 1, 24'hfffff0, 32'h0), word_a, word_b, word_c, word_d,
                 trigger_word(word_d, TRIGGER_HOST)};
    expect_words("TIMEBASE rule", expected);
    finish_case("timebase_rule");

    // ------------------------------------------------------------ four filter ranges
    reset_unit();
    for (int r = 0; r < RANGES; r++) begin
      filter_low[r]  = 32'h1000 * (r + 1);
      filter_high[r] = 32'h1000 * (r + 1) + 32'hff;
    end
    filter_range_enable = 4'b1111;
    filter_core_mask    = 8'h80;
    filter_kind_mask    = 2'b10;
    start_capture();
    send(make(KIND_TIMEBASE, 0, 24'h1, 32'h0));
    for (int r = 0; r < RANGES; r++)
      send(make(KIND_ADDRESS, r, 24'h2, filter_low[r] + 32'(r) + ((plant == 1 && r == 2) ? 32'h100 : 32'h0)));
    send(make(KIND_ADDRESS, 0, 24'h3, 32'h20ff));   // last address of range 1
    word_a = make(KIND_ADDRESS, 1, 24'h3, 32'h2100);
    send(word_a);
    send(make(KIND_ADDRESS, 7, 24'h4, 32'h5));       // dropped by core
    send(make(KIND_SYNC, 2, 24'h4, 32'h6));          // dropped by kind
    word_b = make(KIND_GAP, 7, 24'h5, 32'h1000);     // never dropped
    send(word_b);
    settle();
    cycles(4);
    expected = '{make(KIND_TIMEBASE, 0, 24'h1, 32'h0), word_a, word_b};
    expect_words("filter", expected);
    wait_counts();
    expect_value("FILTER_RANGE_DROP_COUNT[0]", range_drop_count[0], 1);
    expect_value("FILTER_RANGE_DROP_COUNT[1]", range_drop_count[1], 2);
    expect_value("FILTER_RANGE_DROP_COUNT[2]", range_drop_count[2], 1);
    expect_value("FILTER_RANGE_DROP_COUNT[3]", range_drop_count[3], 1);
    expect_value("FILTER_DROP_COUNT[0]", core_drop_count[0], 2);
    expect_value("FILTER_DROP_COUNT[2]", core_drop_count[2], 2);
    expect_value("FILTER_DROP_COUNT[7]", core_drop_count[7], 1);
    expect_value("FILTER_DROP_COUNT[1]", core_drop_count[1], 1);
    pulse(clear_counts);
    cycles(2);
    wait_counts();
    expect_value("FILTER_RANGE_DROP_COUNT[1] after clear", range_drop_count[1], 0);
    finish_case("filter_ranges");

    // ------------------------------------------------------------ arm modes
    reset_unit();
    arm_mode = 1'b0;
    start_capture();
    expect_value("state with ARM_MODE 0", trigger_state, 1);
    pulse(host_trigger);
    cycles(4);
    wait_counts();
    expect_value("IGNORED_TRIGGER_COUNT while disarmed", ignored_count, 1);
    pulse(arm_command);
    expect_value("state after arm", trigger_state, 2);
    pulse(disarm_command);
    expect_value("state after disarm", trigger_state, 1);
    pulse(arm_command);
    word_a = make(KIND_ADDRESS, 0, 24'h9, 32'h9);
    send(make(KIND_TIMEBASE, 0, 24'h9, 32'h0));
    send(word_a);
    settle();
    pulse(host_trigger);
    settle();
    expected = '{make(KIND_TIMEBASE, 0, 24'h9, 32'h0), word_a, trigger_word(word_a, TRIGGER_HOST)};
    expect_words("arm command", expected);
    // PRETRIGGER_COUNT: armed once three words are forwarded
    reset_unit();
    pretrigger_count = 32'd3;
    start_capture();
    expect_value("state during the pretrigger count", trigger_state, 1);
    send(make(KIND_ADDRESS, 0, 24'h9, 32'h1));
    send(make(KIND_ADDRESS, 0, 24'h9, 32'h2));
    settle();
    expect_value("state after 3 words", trigger_state, 2);
    wait_counts();
    expect_value("IGNORED_TRIGGER_COUNT", ignored_count, 0);
    finish_case("arm_modes");

    // ------------------------------------------------------------ match table
    reset_unit();
    post_trigger_count = 32'd1;
    write_entry(0, 32'h4000, 32'h40ff, 11'h400 | 11'h100 | 11'h00f);   // cores 0 to 3, ADDRESS, fires
    write_entry(1, 32'h5000, 32'h50ff, 11'h200 | 11'h0ff);             // SYNC, counts only
    start_capture();
    send(make(KIND_TIMEBASE, 0, 24'h1, 32'h0));
    send(make(KIND_ADDRESS, 4, 24'h2, 32'h4010));    // core not in the mask
    send(make(KIND_SYNC, 1, 24'h2, 32'h5010));       // entry 1, no fire
    settle();
    expect_value("state before a match", trigger_state, 2);
    word_a = make(KIND_ADDRESS, 2, 24'h3, 32'h40ff);
    word_b = make(KIND_ADDRESS, 2, 24'h4, 32'h1);
    send(word_a);
    send(word_b);
    send(make(KIND_ADDRESS, 2, 24'h5, 32'h2));
    settle();
    cycles(4);
    expected = '{make(KIND_TIMEBASE, 0, 24'h1, 32'h0), make(KIND_ADDRESS, 4, 24'h2, 32'h4010),
                 make(KIND_SYNC, 1, 24'h2, 32'h5010), word_a, trigger_word(word_a, TRIGGER_ADDRESS_MATCH), word_b};
    expect_words("match", expected);
    wait_counts();
    expect_value("MATCH_HIT_COUNT[0]", match_hit_count[0], 1);
    expect_value("MATCH_HIT_COUNT[1]", match_hit_count[1], 1);
    expect_value("TRIGGER source", trigger_source, TRIGGER_ADDRESS_MATCH);
    finish_case("match_table");

    // ------------------------------------------------------------ table errors through the scrub port
    reset_unit();
    write_entry(0, 32'h4000, 32'h40ff, 11'h400 | 11'h100 | 11'h0ff);
    write_entry(1, 32'h6000, 32'h60ff, 11'h400 | 11'h100 | 11'h0ff);
    scrub_fetch(0, stored);
    if (stored !== {secded_encode({32'h40ff, 32'h4000}), 32'h40ff, 32'h4000})
      error($sformatf("scrub read of word 0 is %h", stored));
    // a single-bit error in the low bound is repaired before any compare uses it
    scrub_store(stored ^ (72'd1 << 14));
    cycles(10);
    wait_counts();
    expect_value("MATCH_CORRECTED_COUNT", table_corrected_count, 1);
    scrub_fetch(0, again);
    if (again !== stored) error($sformatf("word 0 after repair is %h", again));
    // a scrub read during a repair waits for the read path
    scrub_store(stored ^ (72'd1 << 30));
    scrub_fetch(3, again);
    if (again !== {secded_encode({53'd0, 11'h400 | 11'h100 | 11'h0ff}), 53'd0, 11'h400 | 11'h100 | 11'h0ff})
      error($sformatf("scrub read of word 3 during a repair is %h", again));
    cycles(10);
    wait_counts();
    expect_value("MATCH_CORRECTED_COUNT", table_corrected_count, 2);
    // a write-back after a host write to the word is dropped
    scrub_fetch(0, again);
    write_entry(0, 32'h4000, 32'h40ff, 11'h400 | 11'h100 | 11'h0ff);
    dropped_seen = 0;
    scrub_store(again ^ 72'd1);
    expect_value("dropped write-backs", dropped_seen, 1);
    cycles(10);
    wait_counts();
    expect_value("MATCH_CORRECTED_COUNT after a dropped write-back", table_corrected_count, 2);
    // a double-bit error in entry 1 takes the entry out
    scrub_fetch(2, stored);
    scrub_store(stored ^ (72'd1 << 3) ^ (72'd1 << 40));
    cycles(10);
    expect_value("uncorrectable words", uncorrectable_seen, 1);
    expect_value("lost words", table_lost, 16'h0004);
    start_capture();
    send(make(KIND_TIMEBASE, 0, 24'h1, 32'h0));
    send(make(KIND_ADDRESS, 0, 24'h2, 32'h6010));    // entry 1 is lost
    settle();
    expect_value("state after a lost entry", trigger_state, 2);
    // an error injected while records pass still gives the right decision
    scrub_fetch(0, stored);
    fork
      scrub_store(stored ^ (72'd1 << 2));
      begin
        send(make(KIND_ADDRESS, 0, 24'h3, 32'h4003));
        send(make(KIND_ADDRESS, 0, 24'h4, 32'h4002));
      end
    join
    settle();
    expect_value("TRIGGER source", trigger_source, TRIGGER_ADDRESS_MATCH);
    expected = '{make(KIND_TIMEBASE, 0, 24'h1, 32'h0), make(KIND_ADDRESS, 0, 24'h2, 32'h6010),
                 make(KIND_ADDRESS, 0, 24'h3, 32'h4003),
                 trigger_word(make(KIND_ADDRESS, 0, 24'h3, 32'h4003), TRIGGER_ADDRESS_MATCH),
                 make(KIND_ADDRESS, 0, 24'h4, 32'h4002)};
    expect_words("match with table errors", expected);
    // rewriting the lost word brings the entry back
    write_entry(1, 32'h6000, 32'h60ff, 11'h400 | 11'h100 | 11'h0ff);
    cycles(2);
    expect_value("lost words after a rewrite", table_lost, 16'h0000);
    finish_case("table_errors");

    // ------------------------------------------------------------ parity failure at the input
    reset_unit();
    write_entry(0, 32'h4000, 32'h40ff, 11'h400 | 11'h100 | 11'h0ff);
    start_capture();
    send(make(KIND_TIMEBASE, 0, 24'h1, 32'h0));
    word_a = make(KIND_ADDRESS, 1, 24'h2, 32'h4001);
    word_b = make(KIND_ADDRESS, 1, 24'h3, 32'h4001);
    send(word_a, 8'h01);    // payload byte: the match cannot be decided
    send(word_b, 8'h10);    // time byte: the match is decided
    settle();
    word_a[56] = 1'b1;
    word_b[56] = 1'b1;
    expected = '{make(KIND_TIMEBASE, 0, 24'h1, 32'h0), word_a,
                 {KIND_TRIGGER, 3'd1, 1'b1, 24'h2, TRIGGER_ADDRESS_MATCH, 1'b1, 27'd0},
                 word_b, trigger_word(word_b, TRIGGER_ADDRESS_MATCH)};
    expect_words("input parity", expected);
    finish_case("input_parity");

    // ------------------------------------------------------------ counter word errors
    // NOT_FORWARDED_COUNT is the high half of counter word 1.
    reset_unit();
    for (int n = 0; n < 20; n++) send(make(KIND_ADDRESS, 1, 24'(n), 32'h100));
    settle();
    wait_counts();
    expect_value("NOT_FORWARDED_COUNT", not_forwarded_count, 20);
    // a single-bit error, planted while records keep arriving
    after_visit(1);
    if (plant == 2) dut.counters.memory[1] = dut.counters.memory[1] ^ (72'h0c << 32);
    else            dut.counters.memory[1] = dut.counters.memory[1] ^ (72'h04 << 32);
    for (int n = 0; n < 30; n++) send(make(KIND_ADDRESS, 2, 24'(n), 32'h200));
    settle();
    wait_counts();
    expect_value("NOT_FORWARDED_COUNT after a single-bit error", not_forwarded_count, 50);
    expect_value("corrected counter words", count_corrected_count, 1);
    expect_value("uncorrectable counter words", count_uncorrectable_count, 0);
    if (secded_syndrome(dut.counters.memory[1]) != 8'h00) error("counter word 1 not written back clean");
    read_count(3, value);
    expect_value("NOT_FORWARDED_COUNT read through the port", value, 50);
    // upsets of the sum and of the word written, each a single-bit error of the stored word
    fork
      for (int n = 0; n < 40; n++) send(make(KIND_ADDRESS, 2, 24'(n), 32'h200));
      begin
        do @(negedge clk); while (dut.counters.current.choose_word != 4'd1);
        dut.counters.total_q[35] = ~dut.counters.total_q[35];
        cycles(20);
        do @(negedge clk); while (dut.counters.current.write_word != 4'd1);
        dut.counters.write_q[40] = ~dut.counters.write_q[40];
        cycles(20);
        do @(negedge clk); while (dut.counters.current.add_word != 4'd1);
        dut.counters.addend_q[1][0] = ~dut.counters.addend_q[1][0];
      end
    join
    settle();
    wait_counts();
    expect_value("NOT_FORWARDED_COUNT after upsets of the sum, the events added and the word written",
                 not_forwarded_count, 90);
    expect_value("corrected counter words after the pipeline upsets", count_corrected_count, 3);
    // a double-bit error is reported and counted once
    after_visit(1);
    dut.counters.memory[1] = dut.counters.memory[1] ^ (72'h300 << 32);
    for (int n = 0; n < 5; n++) send(make(KIND_ADDRESS, 3, 24'(n), 32'h300));
    settle();
    wait_counts();
    expect_value("uncorrectable counter words", count_uncorrectable_count, 1);
    expect_value("uncorrectable reports", count_uncorrectable_seen, 1);
    expect_value("corrected counter words", count_corrected_count, 3);
    expect_value("NOT_FORWARDED_COUNT after a double-bit error", not_forwarded_count, (90 ^ 32'h300) + 5);
    if (secded_syndrome(dut.counters.memory[1]) != 8'h00) error("counter word 1 not rewritten with new check bits");
    read_count(25, value);
    expect_value("COUNT_CORRECTED_COUNT read through the port", value, 3);
    // the clear empties every counter
    pulse(clear_counts);
    wait_counts();
    expect_value("NOT_FORWARDED_COUNT after a clear", not_forwarded_count, 0);
    expect_value("corrected counter words after a clear", count_corrected_count, 0);
    expect_value("uncorrectable counter words after a clear", count_uncorrectable_count, 0);
    finish_case("counter_errors");

    // ------------------------------------------------------------ an event on every counter in every cycle
    errors   = 0;
    rate_rst = 1'b1;
    for (int k = 0; k < 3; k++) rate_events[k] = '0;
    cycles(4);
    rate_rst = 1'b0;
    cycles(40);
    rate_cycles = 1000;
    // lowest bit of the first pending count in the visit state
    pending_low = $bits(rate_counters.current) - 27 * 4;
    for (int k = 0; k < 3; k++) rate_events[k] = '1;
    for (int n = 0; n < rate_cycles; n++) begin
      @(negedge clk);
      if (plant == 3 && n == 500) begin
        rate_counters.control.gen_copy[0].copy.q[pending_low + 2] = ~rate_counters.control.gen_copy[0].copy.q[pending_low + 2];
        rate_counters.control.gen_copy[1].copy.q[pending_low + 2] = ~rate_counters.control.gen_copy[1].copy.q[pending_low + 2];
        rate_counters.control.gen_copy[2].copy.q[pending_low + 2] = ~rate_counters.control.gen_copy[2].copy.q[pending_low + 2];
      end
    end
    for (int k = 0; k < 3; k++) rate_events[k] = '0;
    cycles(40);
    for (int i = 0; i < 25; i++)
      expect_value($sformatf("counter %0d after an event in every cycle", i), rate_count[i], rate_cycles);
    expect_value("corrected words", rate_count[25], 0);
    expect_value("uncorrectable words", rate_count[26], 0);
    if (rate_mismatch) error("vote mismatch in the counters alone");
    finish_case("counter_rate");

    // ------------------------------------------------------------ capture start in the cycle after a firing
    reset_unit();
    start_capture();
    word_a = make(KIND_ADDRESS, 4, 24'h60, 32'h60);
    send(make(KIND_TIMEBASE, 4, 24'h60, 32'h0));
    send(word_a);
    settle();
    @(negedge clk);
    host_trigger = 1'b1;
    @(negedge clk);
    host_trigger = 1'b0;
    start        = 1'b1;
    @(negedge clk);
    start = 1'b0;
    settle();
    expected = '{make(KIND_TIMEBASE, 4, 24'h60, 32'h0), word_a, trigger_word(word_a, TRIGGER_HOST)};
    expect_words("firing then start", expected);
    expect_value("state after the start", trigger_state, 2);
    word_b = make(KIND_ADDRESS, 4, 24'h61, 32'h61);
    send(word_b);
    settle();
    expected = '{make(KIND_TIMEBASE, 4, 24'h61, 32'h0), word_b};
    expect_words("after the start", expected);
    finish_case("trigger_then_start");

    // ------------------------------------------------------------ upsets of the record registers
    // One time bit of every register that holds a waiting record is inverted,
    // and each such record must leave with a failing parity.
    reset_unit();
    parity_marks = 1'b1;
    start_capture();
    send(make(KIND_TIMEBASE, 0, 24'h70, 32'h0));
    settle();
    out_ready = 1'b0;
    expected  = '{make(KIND_TIMEBASE, 0, 24'h70, 32'h0)};
    for (int n = 0; n < 8; n++) begin
      send(make(KIND_ADDRESS, n, 24'h71 + 24'(n), 32'h700 + 32'(n)));
      expected.push_back(make(KIND_ADDRESS, n, 24'h71 + 24'(n), 32'h700 + 32'(n)));
    end
    cycles(20);
    upsets = 0;
    if (dut.input_stage.current.full) begin
      note_upset(dut.input_stage.out_word[63:0], 40);
      dut.input_stage.out_word[40] = ~dut.input_stage.out_word[40];
      if (plant == 4) dut.input_stage.out_word[69 + 5] = ~dut.input_stage.out_word[69 + 5];
    end
    if (dut.current.compare_valid) begin
      note_upset(dut.held_word[63:0], 40);
      dut.held_word[40] = ~dut.held_word[40];
      if (plant == 4) dut.held_word[69 + 5] = ~dut.held_word[69 + 5];
    end
    if (dut.current.queue_valid) begin
      note_upset(dut.queue_word[63:0], 41);
      dut.queue_word[41] = ~dut.queue_word[41];
      if (plant == 4) dut.queue_word[64 + 5] = ~dut.queue_word[64 + 5];
    end
    if (dut.current.decide_valid) begin
      note_upset(dut.decide_word[63:0], 42);
      dut.decide_word[42] = ~dut.decide_word[42];
      if (plant == 4) dut.decide_word[64 + 5] = ~dut.decide_word[64 + 5];
    end
    if (dut.output_stage.current.skid) begin
      note_upset(dut.output_stage.skid_word[63:0], 43);
      dut.output_stage.skid_word[43] = ~dut.output_stage.skid_word[43];
      if (plant == 4) dut.output_stage.skid_word[64 + 5] = ~dut.output_stage.skid_word[64 + 5];
    end
    if (dut.output_stage.current.full) begin
      note_upset(dut.output_stage.out_word[63:0], 44);
      dut.output_stage.out_word[44] = ~dut.output_stage.out_word[44];
      if (plant == 4) dut.output_stage.out_word[64 + 5] = ~dut.output_stage.out_word[64 + 5];
    end
    expect_value("registers holding a record", upsets, 6);
    cycles(4);
    out_ready = 1'b1;
    settle();
    expect_words("record upsets", expected);
    finish_case("record_upsets");

    // ------------------------------------------------------------ release key through a decode reset
    // The start that ends a decode reset keeps the key, and a capture start
    // clears it.
    reset_unit();
    start_capture();
    word_a = make(KIND_ADDRESS, 6, 24'h80, 32'h80);
    send(make(KIND_TIMEBASE, 6, 24'h80, 32'h0));
    send(word_a);
    settle();
    expected = '{make(KIND_TIMEBASE, 6, 24'h80, 32'h0), word_a};
    expect_words("before the reset", expected);
    rst = 1'b1;
    cycles(4);
    rst = 1'b0;
    cycles(2);
    keep_key = (plant != 5);
    pulse(start);
    keep_key = 1'b0;
    pulse(host_trigger);
    word_b = make(KIND_ADDRESS, 6, 24'h90, 32'h90);
    send(word_b);
    settle();
    expected = '{trigger_word(word_a, TRIGGER_HOST), make(KIND_TIMEBASE, 6, 24'h90, 32'h0), word_b};
    expect_words("after the reset", expected);
    rst = 1'b1;
    cycles(4);
    rst = 1'b0;
    cycles(2);
    pulse(start);
    pulse(host_trigger);
    send(word_b);
    settle();
    expected = '{trigger_word(64'd0, TRIGGER_HOST), make(KIND_TIMEBASE, 6, 24'h90, 32'h0), word_b};
    expect_words("after a capture start", expected);
    finish_case("decode_reset_key");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("error: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
