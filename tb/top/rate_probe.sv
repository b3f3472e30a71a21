// Rate probe for the long runs
module rate_probe;

  localparam int CORES = 8;
  localparam int KIND_ADDRESS  = 0;
  localparam int KIND_SYNC     = 1;
  localparam int KIND_TIMEBASE = 2;
  localparam int KIND_GAP      = 3;
  localparam int KIND_OPEN_GAP = 4;
  localparam int CAUSE_BANK_FULL  = 2;
  localparam int CAUSE_FRAME_LOSS = 7;
  localparam real WINDOW_NS = 10000.0;

  // plusargs
  real tick_ns   = 10.0;
  real min_ratio = 0.0;
  int  max_bank  = 4083;

  initial begin
    void'($value$plusargs("rate_tick_ns=%f", tick_ns));
    void'($value$plusargs("rate_min_ratio=%f", min_ratio));
    void'($value$plusargs("rate_max_bank=%d", max_bank));
  end

  // bank occupancy
  int     bank_peak [CORES];
  longint bank_peak_ns [CORES];
  initial foreach (bank_peak[core]) begin
    bank_peak[core]    = 0;
    bank_peak_ns[core] = 0;
  end

  always @(posedge tb_top.dut.decode_clk) begin
    for (int core = 0; core < CORES; core++) begin
      int level;
      level = 4096 - int'(tb_top.dut.core.bank_free[core]);
      if (level > bank_peak[core]) begin
        bank_peak[core]    = level;
        bank_peak_ns[core] = longint'($realtime);
      end
    end
  end

  // frame FIFO occupancy, write pointer minus read pointer at the write clock
  int     fifo_peak = 0;
  longint fifo_peak_ns = 0;

  always @(posedge tb_top.dut.core.capture.frame_fifo.wr_clk) begin
    logic [9:0] level;
    level = tb_top.dut.core.capture.frame_fifo.wr_voted[0].binary
          - tb_top.dut.core.capture.frame_fifo.rd_voted[0].binary;
    if (int'(level) > fifo_peak) begin
      fifo_peak    = int'(level);
      fifo_peak_ns = longint'($realtime);
    end
  end

  // records leaving the merge
  longint released = 0;
  longint release_first_ns = -1;
  longint release_last_ns = 0;

  always @(posedge tb_top.dut.decode_clk) begin
    if (tb_top.dut.core.stream_valid && tb_top.dut.core.stream_ready) begin
      if (release_first_ns < 0) release_first_ns = longint'($realtime);
      release_last_ns = longint'($realtime);
      released++;
    end
  end

  // SDRAM writes from the merge's first record on, in total and per window.
  // The capture unit writes a few words at the start command, before any record.
  longint writes_seen = 0;
  longint writes_before = 0;
  longint write_first_ns = -1;
  longint write_last_ns = 0;
  longint window_start_ns = 0;
  longint window_writes = 0;
  longint window_peak = 0;

  always @(posedge tb_top.device_clk) begin
    longint count;
    count = tb_top.memory.count_write;
    if (count != writes_seen && release_first_ns < 0) begin
      writes_before = count;
      writes_seen   = count;
    end else if (count != writes_seen) begin
      longint now;
      now = longint'($realtime);
      if (write_first_ns < 0) begin
        write_first_ns  = now;
        window_start_ns = now;
      end
      while (real'(now - window_start_ns) >= WINDOW_NS) begin
        if (window_writes > window_peak) window_peak = window_writes;
        window_writes   = 0;
        window_start_ns = window_start_ns + longint'(WINDOW_NS);
      end
      window_writes += count - writes_seen;
      write_last_ns  = now;
      writes_seen    = count;
    end
  end

  // record FIFO read side while records are being written: cycles in which a
  // record is taken, offered but not taken, or held back by the read-ahead
  // while the FIFO itself has words
  longint fifo_taken = 0;
  longint fifo_refused = 0;
  longint fifo_starved = 0;

  always @(posedge tb_top.dut.core.sdram_clk) begin
    if (write_first_ns >= 0 && tb_top.trace_tick < tb_top.compare_tick) begin
      if (tb_top.dut.core.record_valid && tb_top.dut.core.record_ready) fifo_taken++;
      else if (tb_top.dut.core.record_valid) fifo_refused++;
      else if (tb_top.dut.core.records.rd_valid[0]) fifo_starved++;
    end
  end

  // buffer statistics of one word list
  typedef struct {
    longint words;
    longint data;
    longint block_timebases;
    longint gaps;
    longint marks;
    longint open_gaps [16];
    longint first_tick;
    longint last_tick;
    longint window_peak;
    longint inner;
  } buffer_t;

  function automatic buffer_t analyse(ref logic [63:0] words [$]);
    buffer_t     result;
    logic [23:0] upper;
    longint      ticks [$];
    longint      window_ticks;
    int          tail;
    result = '{default: 0};
    result.open_gaps = '{default: 0};
    upper = '0;
    foreach (words[index]) begin
      logic [63:0] word;
      int          kind;
      longint      tick;
      word = words[index];
      kind = int'(word[63:60]);
      result.words++;
      if (word[56]) result.marks++;
      tick = longint'({upper, word[55:32]});
      case (kind)
        KIND_ADDRESS, KIND_SYNC: begin
          result.data++;
          ticks.push_back(tick);
        end
        KIND_TIMEBASE: begin
          if (word[31]) result.block_timebases++;
          else upper = word[23:0];
        end
        KIND_GAP: result.gaps++;
        KIND_OPEN_GAP: result.open_gaps[word[31:28]]++;
        default: ;
      endcase
    end
    if (ticks.size() == 0) return result;
    result.first_tick = ticks[0];
    result.last_tick  = ticks[ticks.size() - 1];

    // busiest window of trace time, and the records away from both ends,
    // where the trace FIFOs fill and drain
    window_ticks = longint'(WINDOW_NS / tick_ns);
    foreach (ticks[index])
      if (ticks[index] >= result.first_tick + window_ticks && ticks[index] < result.last_tick - window_ticks)
        result.inner++;
    tail = 0;
    foreach (ticks[head]) begin
      while (ticks[head] - ticks[tail] >= window_ticks) tail++;
      if (head - tail + 1 > result.window_peak) result.window_peak = head - tail + 1;
    end
    return result;
  endfunction

  function automatic real per_us(input longint count, input real ns);
    return ns > 0.0 ? 1000.0 * real'(count) / ns : 0.0;
  endfunction

  // print one buffer's line and count its losses
  function automatic int report_buffer(input string name, input buffer_t result);
    real span_ns;
    int  losses;
    span_ns = real'(result.last_tick - result.first_tick) * tick_ns;
    $display("rate: %s buffer: %0d words, %0d ADDRESS and SYNC records, %0d block TIMEBASEs, %0d GAPs, %0d marked",
             name, result.words, result.data, result.block_timebases, result.gaps, result.marks);
    $display("rate: %s buffer: timestamps %0d to %0d, %0.1f us of trace, %0.2f records/us, busiest %0.0f us %0.2f records/us",
             name, result.first_tick, result.last_tick, span_ns / 1000.0, per_us(result.data - 1, span_ns),
             WINDOW_NS / 1000.0, per_us(result.window_peak, WINDOW_NS));
    $display("rate: %s buffer: %0.2f records/us without the first and last %0.0f us", name,
             per_us(result.inner, span_ns - 2.0 * WINDOW_NS), WINDOW_NS / 1000.0);
    $display("rate: %s buffer: OPEN_GAP by cause 1..8: %0d %0d %0d %0d %0d %0d %0d %0d", name,
             result.open_gaps[1], result.open_gaps[2], result.open_gaps[3], result.open_gaps[4],
             result.open_gaps[5], result.open_gaps[6], result.open_gaps[7], result.open_gaps[8]);
    losses = int'(result.open_gaps[CAUSE_BANK_FULL] + result.open_gaps[CAUSE_FRAME_LOSS]);
    if (losses != 0)
      $display("rate: ERROR: %s buffer holds %0d OPEN_GAP records of cause BANK_FULL or FRAME_LOSS", name, losses);
    return losses;
  endfunction

  // Report at the compare tick, before the testbench ends the run. The
  // testbench compares drain_ns later, so give it +drain_ns above zero.
  initial begin
    logic [63:0] actual [$];
    buffer_t     expected_result;
    buffer_t     actual_result;
    int          errors;
    real         sdram_ns;
    real         buffer_rate;
    real         sdram_rate;

    wait (tb_top.compare_tick > 0);
    wait (tb_top.trace_tick >= tb_top.compare_tick);
    errors = 0;

    // read the buffer back as the testbench will
    for (longint word = 0; word < tb_top.expected_words.size(); word++) begin
      bit          present;
      logic [71:0] value;
      value = tb_top.memory.peek(tb_top.sdram_location(word), present);
      if (!present) break;
      actual.push_back(value[63:0]);
    end

    $display("rate: report at %0d ns, tick %0d", longint'($realtime), tb_top.trace_tick);
    expected_result = analyse(tb_top.expected_words);
    actual_result   = analyse(actual);
    errors += report_buffer("expected", expected_result);
    errors += report_buffer("actual", actual_result);

    // hardware figures
    $display("rate: bank peak per core %0d %0d %0d %0d %0d %0d %0d %0d (limit %0d), core 0 at %0d ns",
             bank_peak[0], bank_peak[1], bank_peak[2], bank_peak[3],
             bank_peak[4], bank_peak[5], bank_peak[6], bank_peak[7], max_bank, bank_peak_ns[0]);
    $display("rate: frame FIFO peak %0d of 512 at %0d ns, dropped frames %0d",
             fifo_peak, fifo_peak_ns, tb_top.dut.core.dropped_frames);
    $display("rate: merge released %0d words from %0d to %0d ns", released, release_first_ns, release_last_ns);
    sdram_ns = real'(write_last_ns - write_first_ns);
    if (window_writes > window_peak) window_peak = window_writes;
    $display("rate: SDRAM %0d writes before the first record, then %0d from %0d to %0d ns, %0.2f words/us, busiest %0.0f us %0.2f words/us",
             writes_before, writes_seen - writes_before, write_first_ns, write_last_ns,
             per_us(writes_seen - writes_before - 1, sdram_ns),
             WINDOW_NS / 1000.0, per_us(window_peak, WINDOW_NS));

    $display("rate: record FIFO read side: %0d cycles taken, %0d offered and refused, %0d with words in the FIFO and none offered",
             fifo_taken, fifo_refused, fifo_starved);

    foreach (bank_peak[core])
      if (bank_peak[core] > max_bank) begin
        errors++;
        $display("rate: ERROR: bank %0d reached %0d entries", core, bank_peak[core]);
      end
    $display("rate: merge discards per core %0d %0d %0d %0d %0d %0d %0d %0d",
             tb_top.dut.core.discard_count[0], tb_top.dut.core.discard_count[1],
             tb_top.dut.core.discard_count[2], tb_top.dut.core.discard_count[3],
             tb_top.dut.core.discard_count[4], tb_top.dut.core.discard_count[5],
             tb_top.dut.core.discard_count[6], tb_top.dut.core.discard_count[7]);
    for (int core = 0; core < CORES; core++)
      if (tb_top.dut.core.discard_count[core] != 0) begin
        errors++;
        $display("rate: ERROR: the merge discarded %0d records of core %0d", tb_top.dut.core.discard_count[core], core);
      end
    if (tb_top.dut.core.dropped_frames != 0) begin
      errors++;
      $display("rate: ERROR: the frame FIFO dropped %0d frames", tb_top.dut.core.dropped_frames);
    end

    // the SDRAM must keep up with the records' own rate
    buffer_rate = per_us(actual_result.data - 1, real'(actual_result.last_tick - actual_result.first_tick) * tick_ns);
    sdram_rate  = per_us(writes_seen - writes_before - 1, sdram_ns);
    if (min_ratio > 0.0) begin
      $display("rate: SDRAM rate over buffer rate %0.4f, at least %0.4f required", sdram_rate / buffer_rate, min_ratio);
      if (buffer_rate <= 0.0 || sdram_rate < min_ratio * buffer_rate) begin
        errors++;
        $display("rate: ERROR: SDRAM writes fall behind the records");
      end
    end
    $display("rate: %0d errors", errors);
  end

endmodule

bind tb_top rate_probe probe ();
