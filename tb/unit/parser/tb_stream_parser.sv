// Stream parser unit testbench
`timescale 1ns / 1ps

module tb_stream_parser;

  localparam int CORE = 5;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [2:0]       in_valid_tmr = '0;
  logic [63:0]      in_bytes = '0;
  logic [7:0]       in_parity = '0;
  logic [3:0]       in_count = '0;
  logic             in_ready;
  logic             close_req = 1'b0;
  logic [3:0]       close_cause = '0;
  logic             close_ack;
  logic [2:0]       wr_count;
  logic [3:0][63:0] wr_record;
  logic [3:0][7:0]  wr_parity;
  logic [47:0]      wm_in;
  logic [5:0]       wm_in_parity;
  logic             wm_in_valid;
  logic [12:0]      bank_free;
  logic [8:0]       vote_mismatch;

  always #5 clk = ~clk;

  stream_parser #(.CORE(CORE)) dut (.*);

  // stream under test
  byte unsigned stream [$];
  int           close_offset [$];
  int           close_kind [$];
  longint unsigned generated_stamp;
  int unsigned  generated_address;

  function automatic byte unsigned random_byte();
    return byte'($urandom_range(0, 255));
  endfunction

  task automatic put_sync(input int unsigned address, input longint unsigned stamp, input bit good = 1);
    stream.push_back(8'h3a);
    stream.push_back(8'hc5);
    stream.push_back(8'h5c);
    stream.push_back(8'ha3);
    for (int b = 0; b < 4; b++) stream.push_back(byte'(address >> (8 * b)));
    if (good) begin
      stream.push_back(8'h26);
      for (int b = 0; b < 6; b++) stream.push_back(byte'(stamp >> (8 * b)));
    end
  endtask

  // the smallest low-byte replacement that reaches the new stamp, or more bytes at random
  task automatic put_stamp(input longint unsigned old_stamp, input longint unsigned new_stamp);
    int n;
    n = 1;
    for (int b = 0; b < 6; b++)
      if (((old_stamp ^ new_stamp) >> (8 * b)) & 64'hff) n = b + 1;
    if ($urandom_range(0, 3) == 0) n = $urandom_range(n, 6);
    stream.push_back(byte'(8'h20 + n));
    for (int b = 0; b < n; b++) stream.push_back(byte'(new_stamp >> (8 * b)));
  endtask

  task automatic put_address(input int unsigned address, input int n);
    stream.push_back(byte'(8'h10 + n));
    for (int b = 0; b < n; b++) stream.push_back(byte'(address >> (8 * b)));
  endtask

  // a random stream: weights in percent for the unusual packets
  task automatic generate_stream(input int packets, input int overflow_pct, input int error_pct,
                                 input int pad_pct, input bit near_carry);
    generated_stamp   = near_carry ? (64'h0000_12ff_ff00 + $urandom_range(0, 200))
                                   : {$urandom_range(0, 65535), $urandom()};
    generated_stamp  &= 64'h0000_ffff_ffff_ffff;
    generated_address = $urandom();
    // leading garbage for the hunt
    for (int i = $urandom_range(0, 20); i > 0; i--) stream.push_back(random_byte());
    put_sync(generated_address, generated_stamp);
    for (int p = 0; p < packets; p++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < overflow_pct) begin
        stream.push_back(8'h40);
      end else if (pick < overflow_pct + error_pct) begin
        case ($urandom_range(0, 3))
          0: stream.push_back(8'h27);
          1: stream.push_back(byte'($urandom_range(8'h41, 8'hff)));
          2: begin
            // a timestamp that moves backwards
            longint unsigned back;
            back = generated_stamp - 64'($urandom_range(1, 255));
            stream.push_back(8'h21);
            stream.push_back(byte'(back));
            if (8'(back) >= 8'(generated_stamp)) stream[$] = 8'(generated_stamp) - 8'd1;
          end
          default: begin
            // a sync not followed by a full timestamp
            put_sync(generated_address, generated_stamp, 0);
            put_address(generated_address, 2);
          end
        endcase
      end else if (pick < overflow_pct + error_pct + pad_pct) begin
        stream.push_back(8'h00);
      end else if (pick < 60) begin
        int n;
        n = $urandom_range(1, 4);
        generated_address = $urandom();
        put_address(generated_address, n);
      end else if (pick < 94) begin
        longint unsigned next;
        case ($urandom_range(0, 9))
          0: next = generated_stamp + 64'($urandom_range(0, 32'h0200_0000));
          1: next = (generated_stamp | 64'h00ff_ffff) + 64'($urandom_range(1, 4));
          default: next = generated_stamp + 64'($urandom_range(0, 600));
        endcase
        next &= 64'h0000_ffff_ffff_ffff;
        if (next < generated_stamp) next = generated_stamp;
        put_stamp(generated_stamp, next);
        generated_stamp = next;
      end else begin
        generated_stamp += 64'($urandom_range(0, 100));
        put_sync(generated_address, generated_stamp);
      end
    end
  endtask

  // golden decoder, byte by byte
  longint unsigned expected [$];
  int  g_position;
  bit  g_hunt, g_live, g_gap_open, g_sync_pending, g_timebase_pending;
  longint unsigned g_stamp;
  int unsigned g_address, g_gap_start;

  function automatic longint unsigned record_of(input int kind, input longint unsigned stamp,
                                                input int unsigned body);
    return {4'(kind), 3'(CORE), 1'b0, 24'(stamp), body};
  endfunction

  function automatic void golden_close(input int cause);
    if (!g_live) return;
    if (g_timebase_pending) expected.push_back(record_of(2, g_stamp, int'(g_stamp >> 24) & 32'hff_ffff));
    expected.push_back(record_of(4, g_stamp, cause << 28));
    g_live             = 0;
    g_gap_open         = 1;
    g_timebase_pending = 0;
    g_gap_start        = int'(g_stamp);
  endfunction

  function automatic bit sync_at(input int i, input int limit);
    if (i + 9 > limit) return 0;
    return stream[i] == 8'h3a && stream[i+1] == 8'hc5 && stream[i+2] == 8'h5c &&
           stream[i+3] == 8'ha3 && stream[i+8] == 8'h26;
  endfunction

  function automatic void golden_run(input int limit);
    forever begin
      int header, n;
      if (g_hunt) begin
        if (g_position + 9 > limit) return;
        if (sync_at(g_position, limit)) g_hunt = 0;
        else g_position++;
        continue;
      end
      if (g_position >= limit) return;
      header = stream[g_position];
      if (header == 8'h00) begin
        g_position++;
      end else if (header == 8'h40) begin
        g_position++;
        golden_close(1);
      end else if (header >= 8'h11 && header <= 8'h14) begin
        n = header - 8'h10;
        if (g_position + n + 1 > limit) return;
        if (g_live) begin
          for (int b = 0; b < n; b++) begin
            g_address &= ~(32'hff << (8 * b));
            g_address |= int'(stream[g_position + 1 + b]) << (8 * b);
          end
          if (g_timebase_pending) expected.push_back(record_of(2, g_stamp, int'(g_stamp >> 24) & 32'hff_ffff));
          g_timebase_pending = 0;
          expected.push_back(record_of(0, g_stamp, g_address));
        end
        g_position += n + 1;
      end else if (header >= 8'h21 && header <= 8'h26) begin
        longint unsigned next;
        n = header - 8'h20;
        if (g_position + n + 1 > limit) return;
        next = g_stamp;
        for (int b = 0; b < n; b++) begin
          next &= ~(64'hff << (8 * b));
          next |= longint'(stream[g_position + 1 + b]) << (8 * b);
        end
        g_position += n + 1;
        if (g_sync_pending) begin
          g_sync_pending = 0;
          if (g_live && next < g_stamp) begin
            golden_close(6);
          end else begin
            g_stamp = next;
            expected.push_back(record_of(2, g_stamp, int'(g_stamp >> 24) & 32'hff_ffff));
            if (!g_live && g_gap_open) expected.push_back(record_of(3, g_stamp, g_gap_start));
            expected.push_back(record_of(1, g_stamp, g_address));
            g_live             = 1;
            g_gap_open         = 0;
            g_timebase_pending = 0;
          end
        end else if (g_live) begin
          if (next < g_stamp) golden_close(6);
          else begin
            if ((next >> 24) != (g_stamp >> 24)) g_timebase_pending = 1;
            g_stamp = next;
          end
        end
      end else if (header == 8'h3a) begin
        if (g_position + 9 > limit) return;
        if (sync_at(g_position, limit)) begin
          g_address = 0;
          for (int b = 0; b < 4; b++) g_address |= int'(stream[g_position + 4 + b]) << (8 * b);
          g_sync_pending = 1;
          g_position += 8;
        end else begin
          golden_close(6);
          g_sync_pending = 0;
          g_hunt = 1;
          g_position++;
        end
      end else begin
        golden_close(6);
        g_sync_pending = 0;
        g_hunt = 1;
        g_position++;
      end
    end
  endfunction

  function automatic void golden(input int total);
    g_position = 0;
    g_hunt = 1;
    g_live = 0;
    g_gap_open = 0;
    g_sync_pending = 0;
    g_timebase_pending = 0;
    g_stamp = 0;
    g_address = 0;
    g_gap_start = 0;
    expected.delete();
    for (int c = 0; c < close_offset.size(); c++) begin
      golden_run(close_offset[c]);
      golden_close(close_kind[c]);
      g_sync_pending = 0;
      g_hunt = 1;
    end
    golden_run(total);
  endfunction

  // bank model and record capture
  longint unsigned written [$];
  int  bank_capacity = 4096;
  int  free_count;
  int  pop_pct = 100;
  int  pop_most = 2;
  int  minimum_free;
  int  resume_free [$];
  int  cycle;
  int  errors;
  int  parity_errors;
  longint unsigned last_watermark;
  bit  watermark_seen;
  longint unsigned tracked_high;

  assign bank_free = 13'(free_count);

  always @(posedge clk) begin
    if (rst) begin
      free_count   <= bank_capacity;
      minimum_free <= bank_capacity;
    end else begin
      int next_free;
      next_free = free_count - int'(wr_count);
      if (next_free < minimum_free) minimum_free <= next_free;
      for (int r = 0; r < int'(wr_count); r++) begin
        longint unsigned record;
        record = wr_record[r];
        written.push_back(record);
        for (int b = 0; b < 8; b++)
          if (^wr_record[r][8*b +: 8] != wr_parity[r][b]) parity_errors++;
        if (record[63:60] == 4'd2) tracked_high = longint'(record[23:0]) << 24;
        if (record[63:60] == 4'd3) resume_free.push_back(free_count);
        // records of a live stream never fall below the published watermark
        if (watermark_seen && record[63:60] != 4'd3 && record[63:60] != 4'd1 && record[63:60] != 4'd2 &&
            (tracked_high | longint'(record[55:32])) < last_watermark) begin
          if (errors < 10) $display("  watermark ahead of record %016x (watermark %012x)", record, last_watermark);
          errors++;
        end
        if (record[63:60] == 4'd4 || record[63:60] == 4'd1) watermark_seen = 0;
      end
      if (wm_in_valid) begin
        if (wm_in_parity != {^wm_in[47:40], ^wm_in[39:32], ^wm_in[31:24], ^wm_in[23:16], ^wm_in[15:8], ^wm_in[7:0]})
          parity_errors++;
        if (watermark_seen && longint'(wm_in) < last_watermark) begin
          if (errors < 10) $display("  watermark moved back %012x -> %012x", last_watermark, wm_in);
          errors++;
        end
        last_watermark = wm_in;
        watermark_seen = 1;
      end
      if ($urandom_range(0, 99) < pop_pct && next_free < bank_capacity)
        next_free += $urandom_range(1, pop_most);
      if (next_free > bank_capacity) next_free = bank_capacity;
      free_count <= next_free;
    end
    cycle <= cycle + 1;
  end

  // beat driver
  int  sent;
  int  beat_mode;      // 0 random counts, 1 frame halves of 8 and 7
  int  idle_pct;
  int  accepted_cycles;
  int  busy_cycles;

  task automatic drive(input int upto);
    bit half;
    half = 0;
    while (sent < upto) begin
      int count;
      if ($urandom_range(0, 99) < idle_pct) begin
        in_valid_tmr <= 3'b000;
        @(posedge clk);
        continue;
      end
      count = beat_mode == 1 ? (half ? 7 : 8) : $urandom_range(1, 8);
      if (count > upto - sent) count = upto - sent;
      in_bytes  <= '0;
      in_parity <= '0;
      for (int b = 0; b < count; b++) begin
        in_bytes[8*b +: 8] <= stream[sent + b];
        in_parity[b]       <= ^stream[sent + b];
      end
      in_count     <= 4'(count);
      // one stray copy of the valid must be voted away
      in_valid_tmr <= ($urandom_range(0, 9) == 0) ? 3'b011 : 3'b111;
      do begin
        @(posedge clk);
        busy_cycles++;
      end while (!in_ready);
      accepted_cycles++;
      sent += count;
      half = ~half;
    end
    in_valid_tmr <= ($urandom_range(0, 9) == 0) ? 3'b100 : 3'b000;
    @(posedge clk);
    in_valid_tmr <= 3'b000;
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      quiet = (wr_count == 0) ? quiet + 1 : 0;
    end
  endtask

  task automatic request_close(input int cause);
    settle();
    close_offset.push_back(sent);
    close_kind.push_back(cause);
    close_cause <= 4'(cause);
    close_req   <= 1'b1;
    do @(posedge clk); while (!close_ack);
    close_req <= 1'b0;
    do @(posedge clk); while (close_ack);
  endtask

  task automatic reset_run();
    stream.delete();
    close_offset.delete();
    close_kind.delete();
    written.delete();
    resume_free.delete();
    sent            = 0;
    errors          = 0;
    parity_errors   = 0;
    watermark_seen  = 0;
    tracked_high    = 0;
    accepted_cycles = 0;
    busy_cycles     = 0;
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  int passed;
  int failed;
  string only;

  function automatic bit selected(input string group);
    return only == "" || only == group;
  endfunction

  task automatic finish_test(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // compare the whole record stream against the golden decoder
  function automatic bit compare_exact();
    golden(stream.size());
    if (written.size() != expected.size())
      $display("  %0d records written, %0d expected", written.size(), expected.size());
    for (int i = 0; i < written.size() && i < expected.size(); i++) begin
      if (written[i] != expected[i]) begin
        $display("  record %0d: got %016x expected %016x", i, written[i], expected[i]);
        return 0;
      end
    end
    return written.size() == expected.size() && errors == 0 && parity_errors == 0;
  endfunction

  // a bank-full closure drops the records from the OPEN_GAP to the next accepted SYNC
  function automatic bit compare_with_bank_full(output int closures);
    int g, w;
    golden(stream.size());
    closures = 0;
    g = 0;
    w = 0;
    while (w < written.size()) begin
      longint unsigned record;
      record = written[w];
      if (record[63:60] == 4'd4 && record[31:28] == 4'd2) begin
        longint unsigned open_stamp;
        closures++;
        open_stamp = record[55:32];
        w++;
        if (w + 2 >= written.size()) return 0;
        if (written[w] >> 60 != 2 || written[w+1] >> 60 != 3 || written[w+2] >> 60 != 1) begin
          $display("  resume after bank full is not TIMEBASE, GAP, SYNC at %0d", w);
          return 0;
        end
        if (written[w+1][23:0] != open_stamp[23:0]) begin
          $display("  GAP range start %08x does not match the OPEN_GAP", written[w+1][31:0]);
          return 0;
        end
        // find the same SYNC in the golden stream
        while (g + 1 < expected.size() &&
               !(expected[g] == written[w] && expected[g+1] == written[w+2])) g++;
        if (g + 1 >= expected.size()) begin
          $display("  resume SYNC %016x not found in the golden stream", written[w+2]);
          return 0;
        end
        g += 2;
        w += 3;
        continue;
      end
      // the TIMEBASE that the closure writes ahead of its OPEN_GAP
      if (record[63:60] == 4'd2 && w + 1 < written.size() && written[w+1][63:60] == 4'd4 &&
          written[w+1][31:28] == 4'd2 && (g >= expected.size() || record != expected[g])) begin
        w++;
        continue;
      end
      if (g >= expected.size() || record != expected[g]) begin
        $display("  record %0d: got %016x expected %016x", w, record, g < expected.size() ? expected[g] : 0);
        for (int i = -4; i < 4; i++)
          if (w + i >= 0 && g + i >= 0 && w + i < written.size() && g + i < expected.size())
            $display("    %016x %016x", written[w + i], expected[g + i]);
        return 0;
      end
      g++;
      w++;
    end
    return errors == 0 && parity_errors == 0;
  endfunction

  initial begin
    int seed;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("only=%s", only)) only = "";
    void'($urandom(seed));
    $display("stream parser testbench, seed %0d", seed);

    // basic: clean stream in frame halves
    if (selected("basic")) begin
    reset_run();
    beat_mode = 1;
    idle_pct  = 0;
    pop_pct   = 100;
    generate_stream(300, 0, 0, 5, 0);
    drive(stream.size());
    settle();
    finish_test("basic stream, beats of 8 and 7", compare_exact());
    end

    // random beats, pads, carries across bit 24
    for (int t = 0; t < 12 && selected("random"); t++) begin
      reset_run();
      beat_mode = 0;
      idle_pct  = $urandom_range(0, 40);
      generate_stream(400, 0, 0, 10, t % 2);
      drive(stream.size());
      settle();
      finish_test($sformatf("random beats %0d", t), compare_exact());
    end

    // overflow and decode errors
    for (int t = 0; t < 12 && selected("errors"); t++) begin
      reset_run();
      beat_mode = t % 2;
      idle_pct  = $urandom_range(0, 30);
      generate_stream(500, 2, 3, 5, t % 3 == 0);
      drive(stream.size());
      settle();
      finish_test($sformatf("overflow and errors %0d", t), compare_exact());
    end

    // close requests between bursts
    for (int t = 0; t < 6 && selected("close"); t++) begin
      reset_run();
      beat_mode = 0;
      idle_pct  = 10;
      for (int burst = 0; burst < 4; burst++) begin
        generate_stream(150, 1, 1, 5, burst % 2);
        drive(stream.size());
        request_close(burst % 2 ? 7 : 4 + burst);
      end
      settle();
      finish_test($sformatf("close requests %0d", t), compare_exact());
    end

    // bank full: a small bank that drains slowly, then quickly
    for (int t = 0; t < 4 && selected("bank"); t++) begin
      int closures;
      bit ok;
      bank_capacity = 1100;
      pop_pct       = 5;
      reset_run();
      beat_mode     = 1;
      idle_pct      = 0;
      generate_stream(6000, 0, 0, 0, 0);
      fork
        drive(stream.size());
        begin
          repeat (1000 + 300 * t) @(posedge clk);
          pop_pct  = 100;
          pop_most = 4;
        end
      join
      settle();
      ok = compare_with_bank_full(closures);
      if (closures == 0) begin
        $display("  no bank-full closure happened");
        ok = 0;
      end
      if (minimum_free < 6) begin
        $display("  free entries fell to %0d", minimum_free);
        ok = 0;
      end
      foreach (resume_free[i]) begin
        if (resume_free[i] < 1024) begin
          $display("  resumed with %0d free entries", resume_free[i]);
          ok = 0;
        end
      end
      $display("  %0d bank-full closures, lowest free %0d", closures, minimum_free);
      finish_test($sformatf("bank full %0d", t), ok);
      bank_capacity = 4096;
      pop_pct       = 100;
      pop_most      = 2;
    end

    // rate on 2-byte packets, port saturated: one ADDRESS record per packet, counted once settled
    if (selected("rate")) begin
      int start_cycle, stop_cycle, start_records, stop_records;
      real rate;
      reset_run();
      beat_mode = 1;
      idle_pct  = 0;
      put_sync(32'h1000, 48'h10);
      for (int p = 0; p < 3000; p++) put_address($urandom(), 1);
      fork
        drive(stream.size());
        begin
          wait (written.size() >= 300);
          start_cycle   = cycle;
          start_records = written.size();
          wait (written.size() >= 2700);
          stop_cycle   = cycle;
          stop_records = written.size();
        end
      join
      settle();
      rate = 2.0 * real'(stop_records - start_records) / real'(stop_cycle - start_cycle);
      $display("  %0d packets in %0d cycles, %.2f bytes per cycle", stop_records - start_records,
               stop_cycle - start_cycle, rate);
      finish_test("rate on 2-byte packets", compare_exact() && rate >= 6.0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "stream parser testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "stream parser testbench timed out");
  end

endmodule
