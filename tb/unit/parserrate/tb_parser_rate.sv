// Shared parser rate on the worst frame
`timescale 1ns / 1ps

module tb_parser_rate;

  localparam int CORES = 8;
  localparam int PAYLOAD = 15;
  localparam int FIFO_FRAMES = 512;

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

  // decode clock, 75 MHz
  always #6.667 clk = ~clk;

  shared_parser #(.CORES(CORES)) dut (.*);

  // the banks are drained at once, so they never fill
  assign bank_free = {CORES{13'd4096}};

  // ---------------------------------------------------------------- frames

  // Each core's stream is a SYNC with its full TIMESTAMP, then 2-byte
  // ADDRESS packets and PAD. Frames are cut so that every frame after the
  // first starts with the last byte of a packet begun in that core's
  // previous frame and ends with the first byte of the next packet.
  byte unsigned frame_core [$];
  byte unsigned frame_bytes [$][PAYLOAD];
  byte unsigned expected_address [CORES][$];
  int unsigned  address_now [CORES];
  byte unsigned pending_low [CORES];
  bit           pending [CORES];
  int           pad_count;

  function automatic void reset_streams();
    frame_core.delete();
    frame_bytes.delete();
    pad_count = 0;
    for (int core = 0; core < CORES; core++) begin
      expected_address[core].delete();
      address_now[core] = 32'h8000_0000 | (core << 24);
      pending[core]     = 1'b0;
    end
  endfunction

  function automatic void add_sync_frame(input int core);
    byte unsigned payload [PAYLOAD];
    longint unsigned stamp;
    stamp = 48'h00_0010_0000 + 48'(core);
    payload[0] = 8'h3a;
    payload[1] = 8'hc5;
    payload[2] = 8'h5c;
    payload[3] = 8'ha3;
    for (int b = 0; b < 4; b++) payload[4 + b] = byte'(address_now[core] >> (8 * b));
    payload[8] = 8'h26;
    for (int b = 0; b < 6; b++) payload[9 + b] = byte'(stamp >> (8 * b));
    frame_core.push_back(byte'(core));
    frame_bytes.push_back(payload);
  endfunction

  // one 2-byte ADDRESS packet: header, then its single payload byte
  function automatic byte unsigned next_low(input int core);
    byte unsigned low;
    low = byte'($urandom_range(0, 255));
    if (low == byte'(address_now[core])) low = low ^ 8'h5a;
    address_now[core] = {address_now[core][31:8], low};
    expected_address[core].push_back(byte'(low));
    return low;
  endfunction

  // tail of the split packet, a PAD run, 2-byte packets, head of the next packet
  function automatic void add_worst_frame(input int core, input int pads);
    byte unsigned payload [PAYLOAD];
    int position;
    position = 0;
    if (pending[core]) begin
      payload[position++] = pending_low[core];
    end else begin
      payload[position++] = 8'h00;
      pad_count++;
    end
    for (int p = 0; p < pads; p++) payload[position++] = 8'h00;
    pad_count += pads;
    while (position < PAYLOAD - 1) begin
      payload[position++] = 8'h11;
      payload[position++] = next_low(core);
    end
    payload[position] = 8'h11;
    pending_low[core] = next_low(core);
    pending[core]     = 1'b1;
    frame_core.push_back(byte'(core));
    frame_bytes.push_back(payload);
  endfunction

  // ---------------------------------------------------------------- records

  int records_seen [CORES];
  int address_seen [CORES];
  int errors;

  always @(posedge clk) begin
    if (!rst) begin
      for (int core = 0; core < CORES; core++) begin
        for (int r = 0; r < int'(wr_count[core]); r++) begin
          logic [63:0] record;
          record = wr_record[core][r];
          records_seen[core]++;
          for (int b = 0; b < 8; b++)
            if (^record[8*b +: 8] != wr_parity[core][r][b]) begin
              if (errors < 10) $display("  core %0d: record %016x with bad parity", core, record);
              errors++;
            end
          if (record[59:57] != 3'(core) || record[56]) begin
            if (errors < 10) $display("  core %0d: record %016x has a wrong core or a mark", core, record);
            errors++;
          end
          case (record[63:60])
            4'd0: begin
              if (address_seen[core] >= expected_address[core].size() ||
                  record[7:0] != expected_address[core][address_seen[core]]) begin
                if (errors < 10) $display("  core %0d: ADDRESS %0d is %016x, expected low byte %02x", core,
                                          address_seen[core], record,
                                          address_seen[core] < expected_address[core].size()
                                            ? expected_address[core][address_seen[core]] : 8'h0);
                errors++;
              end
              address_seen[core]++;
            end
            4'd1, 4'd2: ;
            default: begin
              if (errors < 10) $display("  core %0d: unexpected record %016x", core, record);
              errors++;
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------- port and deformatter

  // The deformatter hands the head frame of the frame FIFO over as two beats
  // of 8 and 7 bytes, one a cycle, and takes the next frame in the cycle
  // after the second beat is accepted. The engine's own rate is measured
  // with the FIFO never empty, and the FIFO level with frames arriving at
  // the port rate with the trace clock 100 ppm fast (or every +port_cycles).
  real    port_cycles = 3.0 / 1.0001;
  int     fifo_level;
  int     fifo_peak;
  int     fifo_overflow;
  longint busy_cycles;
  longint cycles_total;

  task automatic present(input int core, input int index, input int first, input int count);
    in_bytes     <= '0;
    in_parity    <= '0;
    in_count     <= '0;
    in_valid_tmr <= '0;
    for (int b = 0; b < count; b++) begin
      in_bytes[core][8*b +: 8] <= frame_bytes[index][first + b];
      in_parity[core][b]       <= ^frame_bytes[index][first + b];
    end
    in_count[core]     <= 4'(count);
    in_valid_tmr[core] <= 3'b111;
  endtask

  // Play frames [from, to) and count the cycles in which the deformatter
  // held a beat for the engine. With saturate set, every frame is in the
  // FIFO from the start.
  task automatic play(input int from, input int to, input bit saturate);
    real next_arrival;
    int  arrived;
    int  served;
    int  beat;
    bit  holding;
    next_arrival  = 0.0;
    arrived       = from;
    served        = from;
    beat          = 0;
    holding       = 1'b0;
    fifo_level    = 0;
    fifo_peak     = 0;
    fifo_overflow = 0;
    busy_cycles   = 0;
    cycles_total  = 0;
    while (served < to) begin
      int core;

      // port side: a frame every port_cycles cycles
      while (arrived < to && (saturate || real'(cycles_total) >= next_arrival)) begin
        arrived++;
        next_arrival += port_cycles;
        fifo_level++;
        if (fifo_level > FIFO_FRAMES) fifo_overflow++;
        if (fifo_level > fifo_peak) fifo_peak = fifo_level;
      end

      // deformatter side
      if (!holding && arrived > served) begin
        holding = 1'b1;
        beat    = 0;
      end
      if (holding) begin
        core = int'(frame_core[served]);
        present(core, served, beat == 0 ? 0 : 8, beat == 0 ? 8 : 7);
      end else begin
        in_valid_tmr <= '0;
      end
      @(posedge clk);
      cycles_total++;
      if (holding) begin
        busy_cycles++;
        if (in_ready[int'(frame_core[served])]) begin
          if (beat == 1) begin
            holding = 1'b0;
            served++;
            fifo_level--;
          end else begin
            beat = 1;
          end
        end
      end
      if (cycles_total > 20 * longint'(to - from) + 1000) begin
        $display("  ERROR: the engine stopped taking beats at frame %0d of %0d", served, to);
        errors++;
        break;
      end
    end
    in_valid_tmr <= '0;
    @(posedge clk);
  endtask

  task automatic reset_parser();
    for (int core = 0; core < CORES; core++) begin
      records_seen[core] = 0;
      address_seen[core] = 0;
    end
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // open every core as the deformatter does after a reset
    for (int core = 0; core < CORES; core++) begin
      close_cause[core] <= 4'd5;
      close_req[core]   <= 1'b1;
    end
    do @(posedge clk); while (close_ack != '1);
    close_req <= '0;
    do @(posedge clk); while (close_ack != '0);
  endtask

  // every ADDRESS written, in order, except the last packet of each core,
  // which is begun but never finished
  function automatic void check_addresses();
    for (int core = 0; core < CORES; core++)
      if (address_seen[core] != expected_address[core].size() - 1) begin
        $display("  core %0d: %0d ADDRESS records, expected %0d", core, address_seen[core],
                 expected_address[core].size() - 1);
        errors++;
      end
  endfunction

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (wr_count == '0) ? quiet + 1 : 0;
    end
  endtask

  // ---------------------------------------------------------------- cases

  real limit;
  int  frames;
  int  passed;
  int  failed;
  real worst_figure;

  // Run one worst-frame sequence. A pads value of -1 picks an odd PAD run
  // length (1 to 13) at random for every frame.
  task automatic run_case(input string name, input int pads);
    int     sync_frames;
    real    figure;
    bit     ok;
    longint saturated_cycles;
    reset_streams();
    errors = 0;
    $display("case %s: %0d frames, each from the next core in turn", name, frames);

    // one SYNC frame per core, then the worst frames
    for (int core = 0; core < CORES; core++) add_sync_frame(core);
    sync_frames = frame_core.size();
    for (int f = 0; f < frames; f++) begin
      int run;
      run = pads >= 0 ? pads : 2 * $urandom_range(0, 6) + 1;
      add_worst_frame(f % CORES, run);
    end

    // engine rate with the frame FIFO never empty
    reset_parser();
    play(0, sync_frames, 1'b1);
    settle();
    play(sync_frames, frame_core.size(), 1'b1);
    saturated_cycles = busy_cycles;
    settle();
    check_addresses();

    // frame FIFO level at the port rate
    reset_parser();
    play(0, sync_frames, 1'b1);
    settle();
    play(sync_frames, frame_core.size(), 1'b0);
    settle();
    check_addresses();

    figure = real'(saturated_cycles) / real'(frames);
    if (figure > worst_figure) worst_figure = figure;
    $display("case %s: %0d frames in %0d cycles with the FIFO never empty, %0.4f cycles per frame (limit %0.3f), %0d PAD bytes",
             name, frames, saturated_cycles, figure, limit, pad_count);
    $display("case %s: %0d cycles at one frame every %0.4f cycles, frame FIFO peak %0d of %0d",
             name, cycles_total, port_cycles, fifo_peak, FIFO_FRAMES);
    ok = errors == 0;
    if (figure > limit) begin
      $display("  ERROR: %0.4f cycles per frame is above the limit of %0.3f", figure, limit);
      ok = 1'b0;
    end
    if (fifo_overflow != 0) begin
      $display("  ERROR: the frame FIFO model overflowed in %0d cycles", fifo_overflow);
      ok = 1'b0;
    end
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d record errors)", name, errors);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("limit=%f", limit)) limit = 0.0;
    if (!$value$plusargs("frames=%d", frames)) frames = 6880;
    void'($value$plusargs("port_cycles=%f", port_cycles));
    void'($urandom(seed));
    passed       = 0;
    failed       = 0;
    worst_figure = 0.0;
    $display("parser rate testbench, seed %0d, %0d frames a case", seed, frames);

    // a check with no limit cannot pass
    if (limit <= 0.0) begin
      $display("ERROR: no cycles-per-frame limit given (+limit=N)");
      $display("0 passed, 1 failed");
      $fatal(1, "no limit");
    end

    run_case("single PAD, 8 packet ends", 1);
    run_case("five PAD, 10 packet ends", 5);
    run_case("thirteen PAD, 14 packet ends", 13);
    run_case("random PAD runs", -1);

    $display("parser rate: worst %0.4f cycles per frame, limit %0.3f", worst_figure, limit);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "parser rate failed");
    $finish;
  end

  // give up if the engine hangs
  initial begin
    #(200_000_000.0);
    $display("ERROR: time-out");
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
