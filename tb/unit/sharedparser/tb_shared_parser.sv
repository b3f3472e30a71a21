// Shared parser unit testbench
`timescale 1ns / 1ps

module tb_shared_parser;

  localparam int CORES = 8;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic [CORES-1:0][2:0]       in_valid_tmr = '0;
  logic [CORES-1:0][63:0]      in_bytes = '0;
  logic [CORES-1:0][7:0]       in_parity = '0;
  logic [CORES-1:0][3:0]       in_count = '0;
  logic [CORES-1:0][2:0][3:0]  in_count_tmr;

  // every control copy sees the same beat count
  for (genvar core = 0; core < CORES; core++) begin : gen_count
    assign in_count_tmr[core] = {3{in_count[core]}};
  end
  logic [CORES-1:0]            in_ready;
  logic [CORES-1:0]            close_req = '0;
  logic [CORES-1:0][2:0]       close_req_tmr;

  // every control copy sees the same close request
  for (genvar core = 0; core < CORES; core++) begin : gen_close
    assign close_req_tmr[core] = {3{close_req[core]}};
  end
  logic [CORES-1:0][3:0]       close_cause = '0;
  logic [CORES-1:0]            close_ack;
  logic [CORES-1:0][2:0]       wr_count;
  logic [CORES-1:0][3:0][63:0] wr_record;
  logic [CORES-1:0][3:0][7:0]  wr_parity;
  logic [CORES-1:0][47:0]      wm_in;
  logic [CORES-1:0][5:0]       wm_in_parity;
  logic [CORES-1:0]            wm_in_valid;
  logic [CORES-1:0][12:0]      bank_free;
  logic [CORES-1:0][8:0]       vote_mismatch;
  logic [2:0]                  resume = '0;
  logic [CORES-1:0]            core_enable = '1;

  always #5 clk = ~clk;

  shared_parser #(.CORES(CORES)) dut (.*);

  // stream being generated or checked, and the streams of every core
  byte unsigned stream [$];
  int           close_offset [$];
  int           close_kind [$];
  byte unsigned core_stream [CORES][$];
  int           core_close_offset [CORES][$];
  int           core_close_kind [CORES][$];
  longint unsigned generated_stamp;
  int unsigned  generated_address;
  int           g_core;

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
    return {4'(kind), 3'(g_core), 1'b0, 24'(stamp), body};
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

  // bank model and record capture, one bank per core
  longint unsigned written [$];
  longint unsigned core_written [CORES][$];
  int  bank_capacity = 4096;
  bit  strays = 1;
  int  free_count [CORES];
  int  pop_pct = 100;
  int  pop_most = 2;
  int  minimum_free [CORES];
  int  resume_free [CORES][$];
  int  cycle;
  int  errors;
  int  parity_errors;
  int  total_records;
  longint unsigned last_watermark [CORES];
  bit  watermark_seen [CORES];
  longint unsigned tracked_high [CORES];

  always_comb for (int c = 0; c < CORES; c++) bank_free[c] = 13'(free_count[c]);

  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CORES; c++) begin
        free_count[c]   <= bank_capacity;
        minimum_free[c] <= bank_capacity;
      end
    end else begin
      for (int c = 0; c < CORES; c++) begin
        int next_free;
        next_free = free_count[c] - int'(wr_count[c]);
        if (next_free < minimum_free[c]) minimum_free[c] <= next_free;
        for (int r = 0; r < int'(wr_count[c]); r++) begin
          longint unsigned record;
          record = wr_record[c][r];
          core_written[c].push_back(record);
          total_records++;
          for (int b = 0; b < 8; b++)
            if (^wr_record[c][r][8*b +: 8] != wr_parity[c][r][b]) parity_errors++;
          if (record[59:57] != 3'(c)) begin
            if (errors < 10) $display("  record %016x written to bank %0d", record, c);
            errors++;
          end
          if (record[63:60] == 4'd2) tracked_high[c] = longint'(record[23:0]) << 24;
          if (record[63:60] == 4'd3) resume_free[c].push_back(free_count[c]);
          // records of a live stream never fall below the published watermark
          if (watermark_seen[c] && record[63:60] != 4'd3 && record[63:60] != 4'd1 && record[63:60] != 4'd2 &&
              (tracked_high[c] | longint'(record[55:32])) < last_watermark[c]) begin
            if (errors < 10) $display("  core %0d watermark ahead of record %016x (watermark %012x)", c, record,
                                      last_watermark[c]);
            errors++;
          end
          if (record[63:60] == 4'd4 || record[63:60] == 4'd1) watermark_seen[c] = 0;
        end
        if (wm_in_valid[c]) begin
          if (wm_in_parity[c] != {^wm_in[c][47:40], ^wm_in[c][39:32], ^wm_in[c][31:24], ^wm_in[c][23:16],
                                  ^wm_in[c][15:8], ^wm_in[c][7:0]})
            parity_errors++;
          if (watermark_seen[c] && longint'(wm_in[c]) < last_watermark[c]) begin
            if (errors < 10) $display("  core %0d watermark moved back %012x -> %012x", c, last_watermark[c], wm_in[c]);
            errors++;
          end
          last_watermark[c] = wm_in[c];
          watermark_seen[c] = 1;
        end
        if ($urandom_range(0, 99) < pop_pct && next_free < bank_capacity)
          next_free += $urandom_range(1, pop_most);
        if (next_free > bank_capacity) next_free = bank_capacity;
        free_count[c] <= next_free;
      end
      if (vote_mismatch != '0 && !strays) begin
        if (errors < 10) $display("  vote mismatch %h without an upset", vote_mismatch);
        errors++;
      end
    end
    cycle <= cycle + 1;
  end

  // select one core's stream for generation and checking
  function automatic void use_core(input int core);
    g_core       = core;
    stream       = core_stream[core];
    close_offset = core_close_offset[core];
    close_kind   = core_close_kind[core];
    written      = core_written[core];
  endfunction

  function automatic void keep_core(input int core);
    core_stream[core] = stream;
  endfunction

  // beat driver: a beat on one core, with garbage on the other cores' byte inputs
  int  sent [CORES];
  int  beat_mode;      // 0 random counts, 1 frame halves of 8 and 7
  int  idle_pct;
  int  accepted_cycles;
  int  busy_cycles;
  int  accepted_bytes;
  bit  hold [CORES];

  // Inputs change a step after the clock edge and the ready is read at the falling edge, so that
  // the simulator's order of processes at the rising edge cannot move a beat by a cycle.
  task automatic put_beat(input int core, input int count);
    bit ready_seen;
    #1;
    for (int c = 0; c < CORES; c++) begin
      in_bytes[c]  <= {$urandom(), $urandom()};
      in_parity[c] <= 8'($urandom());
      in_count[c]  <= 4'($urandom());
    end
    in_bytes[core]  <= '0;
    in_parity[core] <= '0;
    for (int b = 0; b < count; b++) begin
      in_bytes[core][8*b +: 8] <= core_stream[core][sent[core] + b];
      in_parity[core][b]       <= ^core_stream[core][sent[core] + b];
    end
    in_count[core] <= 4'(count);
    in_valid_tmr   <= '0;
    // one stray copy of a valid must be voted away, on this core or another
    case (strays ? $urandom_range(0, 19) : 3)
      0: in_valid_tmr[core] <= 3'b011;
      1: in_valid_tmr[core] <= 3'b101;
      2: begin
        int other;
        other = (core + $urandom_range(1, CORES - 1)) % CORES;
        in_valid_tmr[core]  <= 3'b111;
        in_valid_tmr[other] <= 3'b001 << $urandom_range(0, 2);
      end
      default: in_valid_tmr[core] <= 3'b111;
    endcase
    do begin
      @(negedge clk);
      ready_seen = in_ready[core];
      @(posedge clk);
      busy_cycles++;
    end while (!ready_seen);
    accepted_cycles++;
    accepted_bytes += count;
    sent[core] += count;
  endtask

  task automatic idle_beat();
    #1;
    in_valid_tmr <= '0;
    if (strays && $urandom_range(0, 9) == 0) in_valid_tmr[$urandom_range(0, CORES - 1)] <= 3'b001 << $urandom_range(0, 2);
    @(posedge clk);
  endtask

  // one core alone
  task automatic drive(input int core, input int upto);
    bit half;
    half = 0;
    while (sent[core] < upto) begin
      int count;
      if ($urandom_range(0, 99) < idle_pct) begin
        idle_beat();
        continue;
      end
      count = beat_mode == 1 ? (half ? 7 : 8) : $urandom_range(1, 8);
      if (count > upto - sent[core]) count = upto - sent[core];
      put_beat(core, count);
      half = ~half;
    end
    idle_beat();
    #1;
    in_valid_tmr <= '0;
  endtask

  // every core: frames of two beats (8 and 7 bytes) in random core order
  task automatic drive_mixed();
    forever begin
      int pick [$];
      int core, count;
      for (int c = 0; c < CORES; c++)
        if (!hold[c] && sent[c] < core_stream[c].size()) pick.push_back(c);
      if (pick.size() == 0) begin
        bit busy;
        busy = 0;
        for (int c = 0; c < CORES; c++) if (hold[c]) busy = 1;
        if (!busy) break;
        idle_beat();
        continue;
      end
      if ($urandom_range(0, 99) < idle_pct) begin
        idle_beat();
        continue;
      end
      core  = pick[$urandom_range(0, pick.size() - 1)];
      count = core_stream[core].size() - sent[core];
      if (count > 8) count = 8;
      put_beat(core, count);
      count = core_stream[core].size() - sent[core];
      if (count > 7) count = 7;
      if (count > 0) put_beat(core, count);
    end
    #1;
    in_valid_tmr <= '0;
    @(posedge clk);
  endtask

  // every core in turn, one frame each, as the port sends them under light load
  task automatic drive_turns(input int frames);
    for (int f = 0; f < frames; f++) begin
      for (int c = 0; c < CORES; c++) begin
        if (sent[c] < core_stream[c].size()) begin
          put_beat(c, 8);
          put_beat(c, 7);
        end
      end
    end
    #1;
    in_valid_tmr <= '0;
    @(posedge clk);
  endtask

  // frames of one to three short packets filled up with PAD
  task automatic generate_padded_frames(input int core, input int frames);
    generated_stamp   = 48'h10_0000 + 48'(core);
    generated_address = 32'h1000 * core;
    put_sync(generated_address, generated_stamp);
    for (int f = 0; f < frames; f++) begin
      int fill;
      fill = stream.size() + 15;
      for (int p = $urandom_range(1, 3); p > 0; p--) begin
        if ($urandom_range(0, 1)) begin
          generated_address = $urandom();
          put_address(generated_address, $urandom_range(1, 2));
        end else begin
          longint unsigned next;
          int n;
          next = generated_stamp + 64'($urandom_range(1, 200));
          n    = (next >> 8) == (generated_stamp >> 8) ? 1 : 2;
          if ((next >> 16) != (generated_stamp >> 16)) n = 3;
          stream.push_back(byte'(8'h20 + n));
          for (int b = 0; b < n; b++) stream.push_back(byte'(next >> (8 * b)));
          generated_stamp = next;
        end
      end
      while (stream.size() < fill) stream.push_back(8'h00);
    end
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    #1;
    in_valid_tmr <= '0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = (wr_count == '0) ? quiet + 1 : 0;
    end
  endtask

  // close one core once its bytes are walked; the others keep running
  task automatic request_close(input int core, input int cause);
    hold[core] = 1;
    repeat (30) @(posedge clk);
    core_close_offset[core].push_back(sent[core]);
    core_close_kind[core].push_back(cause);
    close_cause[core] <= 4'(cause);
    close_req[core]   <= 1'b1;
    do @(posedge clk); while (!close_ack[core]);
    close_req[core] <= 1'b0;
    do @(posedge clk); while (close_ack[core]);
    hold[core] = 0;
  endtask

  task automatic reset_run();
    for (int c = 0; c < CORES; c++) begin
      core_stream[c].delete();
      core_close_offset[c].delete();
      core_close_kind[c].delete();
      core_written[c].delete();
      resume_free[c].delete();
      sent[c]           = 0;
      hold[c]           = 0;
      watermark_seen[c] = 0;
      tracked_high[c]   = 0;
    end
    errors          = 0;
    parity_errors   = 0;
    retakes         = 0;
    total_records   = 0;
    accepted_cycles = 0;
    accepted_bytes  = 0;
    busy_cycles     = 0;
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    // the deformatter closes every stream when the reset ends
    for (int c = 0; c < CORES; c++) begin
      close_cause[c] <= 4'd5;
      close_req[c]   <= 1'b1;
    end
    do @(posedge clk); while (close_ack != '1);
    close_req <= '0;
    do @(posedge clk); while (close_ack != '0);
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

  // check every core that has a stream, exactly or with bank-full closures
  function automatic bit compare_cores(input bit bank_full, output int closures);
    bit ok;
    ok       = 1;
    closures = 0;
    for (int c = 0; c < CORES; c++) begin
      int core_closures;
      bit core_ok;
      use_core(c);
      if (bank_full) begin
        core_ok = compare_with_bank_full(core_closures);
        closures += core_closures;
      end else begin
        core_ok = compare_exact();
      end
      if (!core_ok) $display("  core %0d: %0d records, stream of %0d bytes", c, written.size(), stream.size());
      ok &= core_ok;
    end
    return ok;
  endfunction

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
        // Find the same SYNC in the golden stream. A stream may repeat a SYNC with the same time,
        // so the record after it must match as well.
        while (g + 1 < expected.size() &&
               !(expected[g] == written[w] && expected[g+1] == written[w+2] &&
                 (w + 3 >= written.size() || g + 2 >= expected.size() || expected[g+2] == written[w+3]))) g++;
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

  // interleaved closes on random cores while every core runs
  task automatic random_closes(input int count);
    for (int k = 0; k < count; k++) begin
      repeat ($urandom_range(100, 800)) @(posedge clk);
      request_close($urandom_range(0, CORES - 1), $urandom_range(4, 7));
    end
  endtask

  // Upsets. A parity failure in the table stages ahead of the walk step must start exactly one
  // retake, and the records must equal the golden decode with no byte failing its parity.
  localparam int UPSET_TARGETS = 9;

  int retakes;

  always @(posedge clk) if (!rst && dut.window.hold.retake_start && dut.window.advance) retakes++;

  function automatic string upset_name(input int target);
    case (target)
      0:  return "table stage g_ends";
      1:  return "table stage r_rows";
      2:  return "table stage c_walk";
      3:  return "table stage e_walk";
      4:  return "table stage r_ends";
      5:  return "header byte in h_comb";
      6:  return "header byte in j_comb";
      7:  return "row pick slot select";
      default: return "placed timestamp";
    endcase
  endfunction

  // the stages ahead of the walk step are retaken, and its own stage has a second register
  function automatic bit upset_retakes(input int target);
    return target == 0 || target == 2 || target == 3;
  endfunction

  // first bit of the row that the walk step picks: rows of hunting, then pending, then in sync
  function automatic int picked_row();
    logic [1:0] mode;
    logic [3:0] d;
    mode = dut.window.entry_copy[0].mode;
    d    = dut.window.entry_copy[0].d;
    case (mode)
      2'd0:    return 10 * (17 + int'(d[2:0]));
      2'd1:    return 10 * (9 + int'(d[2:0]));
      default: return 10 * int'(d);
    endcase
  endfunction

  // A header byte only. An upset of a TIMESTAMP payload byte in these stages reaches the stream's
  // timestamp with its parity failing, which the merge would order by.
  function automatic int header_bit(input logic [15:0] starts);
    int choice [$];
    for (int j = 0; j < 16; j++) if (starts[j]) choice.push_back(j);
    return 9 * choice[$urandom_range(0, choice.size() - 1)] + $urandom_range(0, 8);
  endfunction

  function automatic bit live_stage(input int stage);
    return dut.window.control.tag[stage].valid && !dut.window.control.tag[stage].close;
  endfunction

  // wait for a live entry in the register, then invert one of its bits
  int upsets_done;

  task automatic upset(input int target);
    int position;
    int slot;
    int waited;
    waited = 0;
    #2;
    case (target)
      0: begin
        while (!(live_stage(6))) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        position = $urandom_range(0, $bits(dut.window.g_ends) - 1);
        dut.window.g_ends[position] = ~dut.window.g_ends[position];
      end
      1: begin
        while (!(live_stage(7))) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        position = picked_row() + $urandom_range(0, 9);
        dut.window.r_rows[position] = ~dut.window.r_rows[position];
      end
      2: begin
        while (!(live_stage(2))) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        position = $urandom_range(0, $bits(dut.window.c_walk) - 1);
        dut.window.c_walk[position] = ~dut.window.c_walk[position];
      end
      3: begin
        while (!(live_stage(4))) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        position = $urandom_range(0, $bits(dut.window.e_walk) - 1);
        dut.window.e_walk[position] = ~dut.window.e_walk[position];
      end
      4: begin
        while (!(live_stage(7))) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        // the packet starts that a core in sync takes, at bits 44 and up, one byte per entry
        if (dut.window.entry_copy[0].mode == 2'd0)
          position = 44 + 8 * int'(dut.window.entry_copy[0].d[2:0]) + $urandom_range(0, 7);
        else
          position = $urandom_range(0, $bits(dut.window.r_ends) - 1);
        dut.window.r_ends[position] = ~dut.window.r_ends[position];
      end
      5: begin
        while (!(live_stage(8) && dut.window.h_start_next != '0)) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        position = header_bit(dut.window.h_start_next);
        dut.window.h_comb[position / 9][position % 9] = ~dut.window.h_comb[position / 9][position % 9];
      end
      6: begin
        while (!(live_stage(10) && dut.window.i_start != '0)) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        position = header_bit(dut.window.i_start);
        dut.window.j_comb[position / 9][position % 9] = ~dut.window.j_comb[position / 9][position % 9];
      end
      7: begin
        // the slot selects are bits 11:6 of a control copy
        while (!(dut.window.pick_packets != '0)) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        position = 6 + $urandom_range(0, 5);
        case ($urandom_range(0, 2))
          0: dut.window.gen_copy[0].copy.q[position] = ~dut.window.gen_copy[0].copy.q[position];
          1: dut.window.gen_copy[1].copy.q[position] = ~dut.window.gen_copy[1].copy.q[position];
          default: dut.window.gen_copy[2].copy.q[position] = ~dut.window.gen_copy[2].copy.q[position];
        endcase
      end
      default: begin
        while (!(dut.decoder.record_count != '0)) begin
          if (++waited > 5000) return;
          @(posedge clk);
          #2;
        end
        position = $urandom_range(0, $bits(dut.decoder.placed_stamp) - 1);
        dut.decoder.placed_stamp[position / 54][position / 9 % 6][position % 9] =
          ~dut.decoder.placed_stamp[position / 54][position / 9 % 6][position % 9];
      end
    endcase
    upsets_done++;
    $display("  %s bit %0d inverted at cycle %0d", upset_name(target), position, cycle);
  endtask

  initial begin
    int seed;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("only=%s", only)) only = "";
    void'($urandom(seed));
    $display("shared parser testbench, seed %0d", seed);

    // each core alone: clean stream in frame halves
    for (int c = 0; c < CORES && selected("basic"); c++) begin
      int closures;
      reset_run();
      beat_mode = 1;
      idle_pct  = 0;
      pop_pct   = 100;
      use_core(c);
      generate_stream(300, 0, 0, 5, 0);
      keep_core(c);
      drive(c, core_stream[c].size());
      settle();
      finish_test($sformatf("core %0d basic stream, beats of 8 and 7", c), compare_cores(0, closures));
    end

    // each core alone: random beats, pads, carries across bit 24
    for (int t = 0; t < 12 * CORES && selected("random"); t++) begin
      int closures;
      int c;
      c = t % CORES;
      reset_run();
      beat_mode = 0;
      idle_pct  = $urandom_range(0, 40);
      use_core(c);
      generate_stream(400, 0, 0, 10, (t / CORES) % 2);
      keep_core(c);
      drive(c, core_stream[c].size());
      settle();
      finish_test($sformatf("core %0d random beats %0d", c, t / CORES), compare_cores(0, closures));
    end

    // each core alone: overflow and decode errors
    for (int t = 0; t < 12 * CORES && selected("errors"); t++) begin
      int closures;
      int c;
      c = t % CORES;
      reset_run();
      beat_mode = (t / CORES) % 2;
      idle_pct  = $urandom_range(0, 30);
      use_core(c);
      generate_stream(500, 2, 3, 5, (t / CORES) % 3 == 0);
      keep_core(c);
      drive(c, core_stream[c].size());
      settle();
      finish_test($sformatf("core %0d overflow and errors %0d", c, t / CORES), compare_cores(0, closures));
    end

    // each core alone: close requests between bursts
    for (int t = 0; t < 6 * CORES && selected("close"); t++) begin
      int closures;
      int c;
      c = t % CORES;
      reset_run();
      beat_mode = 0;
      idle_pct  = 10;
      for (int burst = 0; burst < 4; burst++) begin
        use_core(c);
        generate_stream(150, 1, 1, 5, burst % 2);
        keep_core(c);
        drive(c, core_stream[c].size());
        request_close(c, burst % 2 ? 7 : 4 + burst);
      end
      settle();
      finish_test($sformatf("core %0d close requests %0d", c, t / CORES), compare_cores(0, closures));
    end

    // each core alone: bank full, a small bank that drains slowly, then quickly
    for (int t = 0; t < 4 * CORES && selected("bank"); t++) begin
      int closures;
      int c;
      bit ok;
      c = t % CORES;
      bank_capacity = 1100;
      pop_pct       = 5;
      reset_run();
      beat_mode     = 1;
      idle_pct      = 0;
      use_core(c);
      generate_stream(6000, 0, 0, 0, 0);
      keep_core(c);
      fork
        drive(c, core_stream[c].size());
        begin
          repeat (1000 + 300 * (t / CORES)) @(posedge clk);
          pop_pct  = 100;
          pop_most = 4;
        end
      join
      settle();
      ok = compare_cores(1, closures);
      if (closures == 0) begin
        $display("  no bank-full closure happened");
        ok = 0;
      end
      if (minimum_free[c] < 6) begin
        $display("  free entries fell to %0d", minimum_free[c]);
        ok = 0;
      end
      foreach (resume_free[c][i]) begin
        if (resume_free[c][i] < 1024) begin
          $display("  resumed with %0d free entries", resume_free[c][i]);
          ok = 0;
        end
      end
      $display("  %0d bank-full closures, lowest free %0d", closures, minimum_free[c]);
      finish_test($sformatf("core %0d bank full %0d", c, t / CORES), ok);
      bank_capacity = 4096;
      pop_pct       = 100;
      pop_most      = 2;
    end

    // each core alone: rate on 2-byte packets, port saturated, counted once settled
    for (int c = 0; c < CORES && selected("rate"); c++) begin
      int closures;
      int start_cycle, stop_cycle, start_records, stop_records;
      real rate;
      reset_run();
      beat_mode = 1;
      idle_pct  = 0;
      use_core(c);
      put_sync(32'h1000, 48'h10);
      for (int p = 0; p < 3000; p++) put_address($urandom(), 1);
      keep_core(c);
      fork
        drive(c, core_stream[c].size());
        begin
          wait (core_written[c].size() >= 300);
          start_cycle   = cycle;
          start_records = core_written[c].size();
          wait (core_written[c].size() >= 2700);
          stop_cycle   = cycle;
          stop_records = core_written[c].size();
        end
      join
      settle();
      rate = 2.0 * real'(stop_records - start_records) / real'(stop_cycle - start_cycle);
      $display("  %0d packets in %0d cycles, %.2f bytes per cycle", stop_records - start_records,
               stop_cycle - start_cycle, rate);
      finish_test($sformatf("core %0d rate on 2-byte packets", c), compare_cores(0, closures) && rate >= 6.0);
    end

    // every core at once: frames in random core order, errors, idle gaps and closes
    for (int t = 0; t < 16 && selected("mixed"); t++) begin
      int closures;
      strays = t % 4 != 3;
      reset_run();
      idle_pct = t % 4 == 0 ? 0 : $urandom_range(0, 40);
      for (int c = 0; c < CORES; c++) begin
        use_core(c);
        if (t % 2) generate_stream(300, 2, 3, 5, c % 3 == 0);
        else generate_stream(300, 0, 0, 10, c % 2);
        keep_core(c);
      end
      fork
        drive_mixed();
        random_closes(t % 2 ? 6 : 0);
      join
      settle();
      finish_test($sformatf("all cores interleaved %0d", t), compare_cores(0, closures));
      strays = 1;
    end

    // every core at once with small banks
    for (int t = 0; t < 4 && selected("mixedbank"); t++) begin
      int closures;
      bit ok;
      bank_capacity = 1100;
      pop_pct       = 1;
      reset_run();
      idle_pct      = 0;
      for (int c = 0; c < CORES; c++) begin
        use_core(c);
        generate_stream(4000, 0, 0, 0, 0);
        keep_core(c);
      end
      fork
        drive_mixed();
        begin
          repeat (12000 + 1500 * t) @(posedge clk);
          pop_pct  = 100;
          pop_most = 4;
        end
      join
      settle();
      ok = compare_cores(1, closures);
      if (closures == 0) begin
        $display("  no bank-full closure happened");
        ok = 0;
      end
      for (int c = 0; c < CORES; c++) begin
        if (minimum_free[c] < 6) begin
          $display("  core %0d free entries fell to %0d", c, minimum_free[c]);
          ok = 0;
        end
        foreach (resume_free[c][i]) begin
          if (resume_free[c][i] < 1024) begin
            $display("  core %0d resumed with %0d free entries", c, resume_free[c][i]);
            ok = 0;
          end
        end
      end
      $display("  %0d bank-full closures", closures);
      finish_test($sformatf("all cores interleaved, bank full %0d", t), ok);
      bank_capacity = 4096;
      pop_pct       = 100;
      pop_most      = 2;
    end

    // every core at once on 2-byte packets, port saturated: the bytes taken per cycle
    if (selected("mixedrate")) begin
      int closures;
      int start_cycle, stop_cycle, start_bytes, stop_bytes;
      real rate;
      reset_run();
      idle_pct = 0;
      for (int c = 0; c < CORES; c++) begin
        use_core(c);
        put_sync(32'h1000 * c, 48'h10 + c);
        for (int p = 0; p < 1000; p++) put_address($urandom(), 1);
        keep_core(c);
      end
      fork
        drive_mixed();
        begin
          wait (total_records >= 1000);
          start_cycle = cycle;
          start_bytes = accepted_bytes;
          wait (total_records >= 7000);
          stop_cycle = cycle;
          stop_bytes = accepted_bytes;
        end
      join
      settle();
      rate = real'(stop_bytes - start_bytes) / real'(stop_cycle - start_cycle);
      $display("  %0d bytes in %0d cycles, %.2f bytes per cycle", stop_bytes - start_bytes,
               stop_cycle - start_cycle, rate);
      finish_test("all cores interleaved, rate on 2-byte packets", compare_cores(0, closures) && rate >= 5.0);
    end

    // one upset while every core runs
    for (int t = 0; t < 4 * UPSET_TARGETS && selected("upsets"); t++) begin
      int closures;
      int target;
      bit ok;
      target = t % UPSET_TARGETS;
      reset_run();
      upsets_done = 0;
      idle_pct = 10;
      for (int c = 0; c < CORES; c++) begin
        use_core(c);
        generate_stream(200, 0, 0, 5, c % 2);
        keep_core(c);
      end
      fork
        drive_mixed();
        begin
          repeat ($urandom_range(200, 700)) @(posedge clk);
          upset(target);
        end
      join
      settle();
      ok = compare_cores(0, closures);
      if (upsets_done != 1) begin
        $display("  no live entry to upset");
        ok = 0;
      end
      if (retakes != int'(upset_retakes(target))) begin
        $display("  %0d retakes", retakes);
        ok = 0;
      end
      finish_test($sformatf("upset of %s %0d", upset_name(target), t / UPSET_TARGETS), ok);
    end

    // every core in turn with padded frames, fed a beat a cycle. The port sends a frame every three
    // cycles, and the engine must keep ahead of it when every frame is a core switch.
    if (selected("padrate")) begin
      int closures;
      int frames;
      real cycles_per_frame;
      reset_run();
      idle_pct = 0;
      for (int c = 0; c < CORES; c++) begin
        use_core(c);
        generate_padded_frames(c, 200);
        keep_core(c);
      end
      frames = 0;
      fork
        drive_turns(201);
        begin
          int start_cycle, start_beats;
          repeat (200) @(posedge clk);
          start_cycle = cycle;
          start_beats = accepted_cycles;
          repeat (2000) @(posedge clk);
          frames           = (accepted_cycles - start_beats) / 2;
          cycles_per_frame = real'(cycle - start_cycle) / real'(frames);
        end
      join
      settle();
      $display("  %0d frames in 2000 cycles, %.2f cycles per frame", frames, cycles_per_frame);
      finish_test("all cores in turn, padded frames", compare_cores(0, closures) && cycles_per_frame <= 2.5);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "shared parser testbench failed");
    $finish;
  end

  initial begin
    #2s;
    $fatal(1, "shared parser testbench timed out");
  end

endmodule
