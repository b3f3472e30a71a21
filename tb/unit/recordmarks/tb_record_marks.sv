// Record path upset testbench
`timescale 1ns / 1ps
module tb_record_marks;
  import eltanin_pkg::*;

  localparam int RECORDS = 2400;

  // board flight times as in the SDRAM capture testbench
  localparam real CLOCK_OUT = 3.5;
  localparam real OUTPUT    = 5.0;
  localparam real INPUT     = 2.0;

  localparam logic [3:0]  S_IDLE = 4'd6;
  localparam logic [3:0]  S_RUN  = 4'd7;
  localparam logic [3:0]  S_HOLD = 4'd11;

  localparam logic [31:0] MATCH_ADDRESS = 32'hc0de_1234;
  localparam logic [31:0] FILTER_LOW    = 32'h1000_0000;
  localparam logic [31:0] FILTER_HIGH   = 32'h17ff_ffff;

  // clocks and cycle counts
  logic   decode_clk = 1'b0;
  logic   sdram_clk  = 1'b0;
  logic   decode_rst = 1'b1;
  logic   sdram_rst  = 1'b1;
  longint decode_cycle = 0;
  longint sdram_cycle  = 0;

  always #6.65 decode_clk = ~decode_clk;
  always #5    sdram_clk  = ~sdram_clk;

  always @(posedge decode_clk) if (!decode_rst) decode_cycle++;
  always @(posedge sdram_clk)  if (!sdram_rst)  sdram_cycle++;

  // ---------------------------------------------------------------- trigger and filter unit
  logic        in_valid = 1'b0;
  logic [63:0] in_record = '0;
  logic [7:0]  in_parity = '0;
  logic        in_ready;
  logic        trigger_valid;
  logic [63:0] trigger_record;
  logic [7:0]  trigger_parity;
  logic        trigger_ready;
  logic [47:0] watermark [NUM_CORES];
  logic [5:0]  watermark_parity [NUM_CORES];
  logic        start = 1'b0;
  logic        keep_key = 1'b0;
  logic        host_trigger = 1'b0;
  logic [31:0] filter_low  [4];
  logic [31:0] filter_high [4];
  logic        table_write = 1'b0;
  logic [3:0]  table_address = '0;
  logic [63:0] table_data = '0;

  always_comb
    for (int c = 0; c < NUM_CORES; c++) begin
      watermark[c]        = '0;
      watermark_parity[c] = '0;
    end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      filter_low[r]  = FILTER_LOW;
      filter_high[r] = FILTER_HIGH;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  trigger_filter trigger (
    .clk                       (decode_clk),
    .rst                       (decode_rst),
    .in_valid                  (in_valid),
    .in_record                 (in_record),
    .in_parity                 (in_parity),
    .in_ready                  (in_ready),
    .out_valid                 (trigger_valid),
    .out_record                (trigger_record),
    .out_parity                (trigger_parity),
    .out_ready                 (trigger_ready),
    .watermark                 (watermark),
    .watermark_parity          (watermark_parity),
    .all_closed_empty          (1'b0),
    .feed_idle                 (1'b0),
    .error_line                (1'b0),
    .watchdog_line             (1'b0),
    .start                     (start),
    .keep_key                  (keep_key),
    .arm_command               (1'b0),
    .disarm_command            (1'b0),
    .host_trigger              (host_trigger),
    .clear_counts              (1'b0),
    .count_enable              (1'b0),
    .post_trigger_count        (32'd0),
    .pretrigger_count          (32'd16),
    .arm_mode                  (1'b1),
    .line_polarity             (2'b00),
    .source_enable             (5'b10100),
    .filter_core_mask          (8'h00),
    .filter_kind_mask          (2'b00),
    .filter_low                (filter_low),
    .filter_high               (filter_high),
    .filter_range_enable       (4'b0001),
    .table_write               (table_write),
    .table_address             (table_address),
    .table_data                (table_data),
    .scrub_read                (1'b0),
    .scrub_address             (4'd0),
    .scrub_ack                 (),
    .scrub_word                (),
    .scrub_write               (1'b0),
    .scrub_write_word          (72'd0),
    .scrub_dropped             (),
    .capturing                 (),
    .capture_done              (),
    .trigger_state             (),
    .trigger_source            (),
    .fired_sources             (),
    .post_remaining            (),
    .wait_key                  (),
    .ignored_count             (),
    .error_line_count          (),
    .watchdog_line_count       (),
    .not_forwarded_count       (),
    .match_hit_count           (),
    .core_drop_count           (),
    .range_drop_count          (),
    .table_lost                (),
    .table_corrected_count     (),
    .table_uncorrectable       (),
    .count_read                (1'b0),
    .count_index               (5'd0),
    .count_ack                 (),
    .count_data                (),
    .count_corrected_count     (),
    .count_uncorrectable_count (),
    .count_uncorrectable       (),
    .vote_mismatch             ()
  );

  // ---------------------------------------------------------------- record FIFO
  // The testbench holds the handshake between the two units low on a pattern
  // of its own, so that the output skid buffer and the queue register fill.
  logic        stall;
  logic        fifo_ready;
  logic        fifo_valid;
  logic [63:0] fifo_record;
  logic [7:0]  fifo_parity;
  logic        capture_ready;

  assign trigger_ready = fifo_ready && !stall;

  record_fifo fifo (
    .wr_clk        (decode_clk),
    .wr_rst        (decode_rst),
    .in_valid      (trigger_valid && !stall),
    .in_record     (trigger_record),
    .in_parity     (trigger_parity),
    .in_ready      (fifo_ready),
    .rd_clk        (sdram_clk),
    .rd_rst        (sdram_rst),
    .out_valid     (fifo_valid),
    .out_record    (fifo_record),
    .out_parity    (fifo_parity),
    .out_ready     (capture_ready),
    .corrected     (),
    .uncorrectable (),
    .vote_mismatch ()
  );

  // ---------------------------------------------------------------- planted change
  // With +plant one record gets a payload bit inverted on its way to the
  // capture unit, with its parity formed again, so every check passes.
  localparam int PLANT_RECORD = 700;

  bit          plant;
  int          handed = 0;
  logic [63:0] capture_record;
  logic [7:0]  capture_parity;
  logic        planting;

  assign planting       = plant && handed == PLANT_RECORD;
  assign capture_record = fifo_record ^ (planting ? 64'h10 : 64'h0);
  assign capture_parity = planting ? byte_parity64(capture_record) : fifo_parity;

  always @(posedge sdram_clk) if (!sdram_rst && fifo_valid && capture_ready) handed++;

  // ---------------------------------------------------------------- SDRAM capture unit
  logic        arm = 1'b0;
  logic        hold_request = 1'b0;
  logic [3:0]  state_out;
  logic [24:0] write_pointer;
  logic        triggered;
  logic [24:0] trigger_position;
  logic        start_accepted;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [8:0]  sdram_dqm;
  logic [71:0] sdram_dq_out;
  logic        sdram_dq_oe;
  wire  [71:0] sdram_dq_in;

  // a short start-up wait, which the model is given too
  sdram_capture #(.INIT_WAIT(250)) capture (
    .clk                  (sdram_clk),
    .rst                  (sdram_rst),
    .rec_valid            (fifo_valid),
    .rec_data             (capture_record),
    .rec_parity           (capture_parity),
    .rec_ready            (capture_ready),
    .arm                  (arm),
    .auto_start           (1'b0),
    .hold_request         (hold_request),
    .self_refresh_request (1'b0),
    .reset_request        (1'b0),
    .state_out            (state_out),
    .write_pointer        (write_pointer),
    .wrapped              (),
    .triggered            (triggered),
    .trigger_position     (trigger_position),
    .recovered            (),
    .records_written      (),
    .vote_mismatch        (),
    .start_accepted       (start_accepted),
    .command_refused      (),
    .reset_ready          (),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq_out         (sdram_dq_out),
    .sdram_dq_oe          (sdram_dq_oe),
    .sdram_dq_in          (sdram_dq_in)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // board between the unit and the devices
  logic        device_clk = 1'b0;
  logic        device_cke = 1'b0;
  logic        device_cs_n = 1'b1;
  logic        device_ras_n = 1'b1;
  logic        device_cas_n = 1'b1;
  logic        device_we_n = 1'b1;
  logic [1:0]  device_ba = '0;
  logic [12:0] device_a = '0;
  logic [8:0]  device_dqm = '1;
  logic [71:0] device_dq = '0;
  logic [71:0] memory_dq_out;
  logic [8:0]  memory_dq_oe;
  logic [71:0] returned_dq = '0;
  logic [8:0]  returned_oe = '0;

  always @(sdram_clk) device_clk <= #(CLOCK_OUT) sdram_clk;
  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm,
           sdram_dq_out) begin
    device_cke   <= #(OUTPUT) sdram_cke;
    device_cs_n  <= #(OUTPUT) sdram_cs_n;
    device_ras_n <= #(OUTPUT) sdram_ras_n;
    device_cas_n <= #(OUTPUT) sdram_cas_n;
    device_we_n  <= #(OUTPUT) sdram_we_n;
    device_ba    <= #(OUTPUT) sdram_ba;
    device_a     <= #(OUTPUT) sdram_a;
    device_dqm   <= #(OUTPUT) sdram_dqm;
    device_dq    <= #(OUTPUT) sdram_dq_out;
  end
  always @(memory_dq_out, memory_dq_oe) begin
    returned_dq <= #(INPUT) memory_dq_out;
    returned_oe <= #(INPUT) memory_dq_oe;
  end

  for (genvar lane = 0; lane < 9; lane++) begin : gen_dq_return
    assign sdram_dq_in[8 * lane +: 8] = returned_oe[lane] ? returned_dq[8 * lane +: 8] : 8'bz;
  end

  sdram_model #(.T_INIT(2000.0)) memory (
    .clk    (device_clk),
    .cke    (device_cke),
    .cs_n   (device_cs_n),
    .ras_n  (device_ras_n),
    .cas_n  (device_cas_n),
    .we_n   (device_we_n),
    .ba     (device_ba),
    .a      (device_a),
    .dqm    (device_dqm),
    .dq     (device_dq),
    .dq_out (memory_dq_out),
    .dq_oe  (memory_dq_oe)
  );

  // ---------------------------------------------------------------- traffic pattern
  // Gaps and stalls follow the cycle number alone, so that a run with an
  // upset sees the same pattern as the run without one.
  function automatic int unsigned scatter(input longint cycle, input int unsigned salt);
    longint unsigned x;
    x = longint'(cycle) * 64'h9e37_79b9_7f4a_7c15 + 64'(salt);
    x = x ^ (x >> 31);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 29);
    return int'(x[31:0] % 100);
  endfunction

  assign stall = (decode_cycle % 97 < 9) || scatter(decode_cycle, 2) < 12;

  // ---------------------------------------------------------------- stimulus
  // Each step offers a record, or pauses the stream for a start of the
  // trigger unit, a host trigger or a new capture. A record is offered with
  // its byte parity and the bytes of flip inverted.
  typedef enum logic [1:0] {STEP_RECORD, STEP_START, STEP_HOST, STEP_CAPTURE} step_kind_t;

  typedef struct {
    step_kind_t  kind;
    logic [63:0] record;
    logic [7:0]  flip;
    bit          dropped;
  } step_t;

  step_t       steps [$];
  logic [63:0] offered [$];
  logic [7:0]  offered_flip [$];

  // expected first word after each start: the unit's own TIMEBASE
  logic [23:0] own_upper [$];
  bit          own_mark  [$];

  // upper bits and doubt of the unit, by the rules for a TIMEBASE and an EPOCH
  // With +doubt=<n> offered record n, a TIMEBASE, fails its payload check in
  // the decision register, where an upset inverts the parity of its byte 0.
  logic [23:0] unit_upper;
  bit          unit_doubt;
  int          doubt_record = -1;
  int          records_added;
  logic [23:0] merge_upper;
  logic [47:0] now;

  function automatic logic [63:0] make(input logic [3:0] kind, input logic [2:0] core, input logic [23:0] time_low,
                                       input logic [31:0] payload);
    return {kind, core, 1'b0, time_low, payload};
  endfunction

  function automatic void add_record(input logic [63:0] record, input logic [7:0] flip = 8'h00);
    step_t step;
    step.kind    = STEP_RECORD;
    step.record  = record;
    step.flip    = flip;
    step.dropped = (record[63:60] == KIND_ADDRESS || record[63:60] == KIND_SYNC) && flip == 8'h00 &&
                   record[31:0] >= FILTER_LOW && record[31:0] <= FILTER_HIGH;
    steps.push_back(step);
    records_added++;
    if (record[63:60] == KIND_TIMEBASE) begin
      if (flip[2:0] == 3'b000 && records_added - 1 != doubt_record) begin
        unit_upper = record[23:0];
        unit_doubt = 1'b0;
      end else begin
        unit_doubt = 1'b1;
      end
    end
    if (record[63:60] == KIND_EPOCH) begin
      unit_upper = '0;
      unit_doubt = 1'b0;
    end
  endfunction

  function automatic void add_pause(input step_kind_t kind);
    step_t step;
    step.kind    = kind;
    step.record  = '0;
    step.flip    = '0;
    step.dropped = 1'b0;
    steps.push_back(step);
    if (kind == STEP_START) begin
      own_upper.push_back(unit_upper);
      own_mark.push_back(unit_doubt);
    end
  endfunction

  // add random records, with a merge TIMEBASE ahead of every change of the upper bits
  function automatic void add_traffic(input int count, input bit jumps = 1'b0, input bit first_timebase = 1'b0);
    for (int n = 0; n < count; n++) begin
      logic [2:0]  core;
      logic [31:0] payload;
      logic [3:0]  kind;
      int          pick;
      now  = now + 48'($urandom_range(0, 3));
      if (jumps && $urandom_range(0, 199) == 0) now = now + 48'h1_000000;
      core = 3'($urandom_range(0, 7));
      pick = $urandom_range(0, 99);
      kind = pick < 88 ? KIND_ADDRESS : pick < 94 ? KIND_SYNC : pick < 97 ? KIND_OPEN_GAP : KIND_GAP;
      payload = $urandom();
      if (payload == MATCH_ADDRESS) payload = ~payload;
      if (kind == KIND_OPEN_GAP) payload = {CAUSE_STALL, 28'd0};
      if (kind == KIND_GAP)      payload = now[31:0] - 32'd40;
      if (now[47:24] != merge_upper || (first_timebase && n == 0)) begin
        add_record(make(KIND_TIMEBASE, core, now[23:0], {8'd0, now[47:24]}));
        merge_upper = now[47:24];
      end
      add_record(make(kind, core, now[23:0], payload));
    end
  endfunction

  function automatic void add_match();
    now = now + 48'd1;
    add_record(make(KIND_ADDRESS, 3'd5, now[23:0], MATCH_ADDRESS));
  endfunction

  // add a TIMEBASE of new upper bits whose payload byte 0 fails its parity
  function automatic void add_failing_timebase();
    now = now + 48'h1_000000;
    add_record(make(KIND_TIMEBASE, 3'd2, now[23:0], {8'd0, now[47:24]}), 8'h01);
    merge_upper = now[47:24];
  endfunction

  function automatic void build_steps();
    now         = 48'h0012_3400_0100;
    merge_upper = 24'hffffff;
    unit_upper  = '0;
    unit_doubt  = 1'b0;
    records_added = 0;

    // capture start, the address match, then the trigger unit restarted
    add_traffic(420, 1'b1, 1'b1);
    add_match();
    add_traffic(780, 1'b1);
    add_pause(STEP_START);
    add_traffic(100);

    // a failing TIMEBASE: every own TIMEBASE marked until a good one
    add_failing_timebase();
    add_traffic(60);
    add_pause(STEP_START);
    add_traffic(60);
    add_pause(STEP_HOST);
    add_traffic(60);
    add_pause(STEP_START);
    add_traffic(40);
    now = now + 48'h1_000000;
    add_traffic(60);
    add_pause(STEP_START);
    add_traffic(80);

    // a failing TIMEBASE, then an EPOCH, which clears the doubt
    add_failing_timebase();
    add_traffic(40);
    add_record(make(KIND_EPOCH, 3'd0, 24'd0, 32'd1));
    now         = 48'h0000_0000_0200;
    merge_upper = 24'd0;
    add_pause(STEP_START);
    add_traffic(RECORDS - 1800, 1'b1);

    // a second capture, whose start clears the capture unit's doubts
    add_pause(STEP_CAPTURE);
    add_traffic(100, 1'b0, 1'b1);
  endfunction

  // ---------------------------------------------------------------- feed
  logic in_taken = 1'b0;
  logic [63:0] trigger_out [$];
  int   start_word [$];
  int   start_record [$];
  int   second_record [$];
  longint host_cycle [$];

  always @(posedge decode_clk) begin
    in_taken <= in_valid && in_ready;
    if (!decode_rst && in_valid && in_ready) begin
      offered.push_back(in_record);
      offered_flip.push_back(in_parity ^ byte_parity64(in_record));
    end
    if (!decode_rst && trigger_valid && trigger_ready) trigger_out.push_back(trigger_record);
  end

  task automatic pulse_decode(ref logic signal);
    @(negedge decode_clk);
    signal = 1'b1;
    @(negedge decode_clk);
    signal = 1'b0;
  endtask

  // wait until nothing has left the trigger unit for a while
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge decode_clk);
      quiet = trigger_valid ? 0 : quiet + 1;
    end
  endtask

  // start the capture unit, then the trigger unit
  task automatic start_capture();
    @(negedge sdram_clk);
    arm = 1'b1;
    @(negedge sdram_clk);
    arm = 1'b0;
    wait (state_out == S_RUN);
    pulse_decode(start);
    repeat (4) @(negedge decode_clk);
  endtask

  // let the path empty, hold the capture and read it back
  task automatic finish_capture(input string prefix);
    drain();
    repeat (300) @(negedge sdram_clk);
    @(negedge sdram_clk);
    hold_request = 1'b1;
    wait (state_out == S_HOLD);
    repeat (20) @(negedge sdram_clk);
    hold_request = 1'b0;
    $display("%strigger %0d %0d", prefix, triggered, trigger_position);
    $display("%sheld at word %0d", prefix, write_pointer);
    dump_buffer(prefix);
  endtask

  task automatic feed();
    foreach (steps[i]) begin
      case (steps[i].kind)
        STEP_START: begin
          drain();
          start_word.push_back(trigger_out.size());
          start_record.push_back(offered.size());
          keep_key = 1'b1;
          pulse_decode(start);
          keep_key = 1'b0;
          repeat (4) @(negedge decode_clk);
        end
        STEP_HOST: begin
          host_cycle.push_back(decode_cycle);
          pulse_decode(host_trigger);
        end
        STEP_CAPTURE: begin
          finish_capture("");
          second_record.push_back(offered.size());
          start_capture();
        end
        default: begin
          while (scatter(decode_cycle, 1) < 15) @(negedge decode_clk);
          in_valid  = 1'b1;
          in_record = steps[i].record;
          in_parity = byte_parity64(steps[i].record) ^ steps[i].flip;
          do @(negedge decode_clk); while (!in_taken);
          in_valid = 1'b0;
        end
      endcase
    end
    in_valid = 1'b0;
  endtask

  task automatic write_entry(input int entry, input logic [31:0] low, input logic [31:0] high,
                             input logic [10:0] control);
    @(negedge decode_clk);
    table_write   = 1'b1;
    table_address = 4'(2 * entry);
    table_data    = {high, low};
    @(negedge decode_clk);
    table_address = 4'(2 * entry + 1);
    table_data    = {53'd0, control};
    @(negedge decode_clk);
    table_write   = 1'b0;
  endtask

  // ---------------------------------------------------------------- upsets
  // The merge's output register is the record and parity that the feed
  // offers, named merge.output, with the parity in bits 71:64.
  // +upset=<register> +bit=<n> and either +cycle=<n> (of the register's own
  // clock) or +record=<n> (the first cycle in which the register holds offered
  // record n) with +delay=<cycles> after it. +word=<hex> stands for +record
  // with a word that the trigger unit writes itself. The bit is inverted just
  // after the clock edge, so the register keeps it until it loads again.
  string  upset_name = "";
  int     upset_bit = 0;
  longint upset_cycle = -1;
  int     upset_record = -1;
  bit     upset_by_word = 1'b0;
  int     upset_delay = 0;
  bit     upset_done = 1'b0;
  bit     upset_armed = 1'b0;
  int     upset_wait = 0;
  logic [63:0] upset_target;

  function automatic bit same(input logic [63:0] a, input logic [63:0] b);
    return {a[63:57], a[55:0]} == {b[63:57], b[55:0]};
  endfunction

  function automatic bit sdram_side(input string name);
    return name.substr(0, 4) == "fifo." || name.substr(0, 7) == "capture.";
  endfunction

  // the register holds the target record, as a word that will move on
  // The capture unit's input registers are named without their slot, and
  // the slot that takes the record is chosen here.
  function automatic bit holds(input string name, input logic [63:0] record);
    case (name)
      "merge.output":                  return in_valid && same(in_record, record);
      "trigger.input_stage.out_word":  return trigger.input_stage.current.full && same(trigger.input_stage.out_word[63:0], record);
      "trigger.input_stage.skid_word": return trigger.input_stage.current.skid && same(trigger.input_stage.skid_word[63:0], record);
      "trigger.held_word",
      "trigger.held_bad":              return trigger.current.compare_valid && same(trigger.held_word[63:0], record);
      "trigger.decide_word":           return trigger.current.decide_valid && same(trigger.decide_word[63:0], record);
      "trigger.queue_word":            return trigger.current.queue_valid && same(trigger.queue_word[63:0], record);
      "trigger.output_stage.out_word": return trigger.output_stage.current.full && same(trigger.output_stage.out_word[63:0], record);
      "trigger.output_stage.skid_word": return trigger.output_stage.current.skid && same(trigger.output_stage.skid_word[63:0], record);
      "fifo.fifo.rd_data":             return fifo.read.fetch && same(fifo.fifo.rd_data[63:0], record);
      "fifo.raw_word":                 return fifo.read.raw && same(fifo.raw_word[63:0], record);
      "fifo.front_word":               return fifo.read.front && same(fifo.front_word[63:0], record);
      "fifo.check_data",
      "fifo.check_syndrome",
      "fifo.check_parity",
      "fifo.check_overall":            return fifo.read.checked && same(fifo.check_data, record);
      "fifo.record_q",
      "fifo.parity_q",
      "fifo.damaged_q":                return fifo.read.full && same(fifo.record_q, record);
      "capture.input_word",
      "capture.input_parity": begin
        for (int slot = 0; slot < 2; slot++)
          if (same(capture.input_word[slot][63:0], record)) begin
            upset_name = $sformatf("%s[%0d]", name, slot);
            return 1'b1;
          end
        return 1'b0;
      end
      "capture.stage_data":            return same(capture.stage_data[63:0], record);
      "capture.sdram_dq_out":          return capture.sdram_dq_oe && same(capture.sdram_dq_out[63:0], record);
      default:                         return 1'b0;
    endcase
  endfunction

  task automatic flip(input string name, input int index);
    case (name)
      "merge.output":
        if (index < 64) in_record[index]      = ~in_record[index];
        else            in_parity[index - 64] = ~in_parity[index - 64];
      "trigger.input_stage.out_word":  trigger.input_stage.out_word[index]   = ~trigger.input_stage.out_word[index];
      "trigger.input_stage.skid_word": trigger.input_stage.skid_word[index]  = ~trigger.input_stage.skid_word[index];
      "trigger.held_word":             trigger.held_word[index]              = ~trigger.held_word[index];
      "trigger.held_bad":              trigger.held_bad[index]               = ~trigger.held_bad[index];
      "trigger.decide_word":           trigger.decide_word[index]            = ~trigger.decide_word[index];
      "trigger.queue_word":            trigger.queue_word[index]             = ~trigger.queue_word[index];
      "trigger.output_stage.out_word": trigger.output_stage.out_word[index]  = ~trigger.output_stage.out_word[index];
      "trigger.output_stage.skid_word": trigger.output_stage.skid_word[index] = ~trigger.output_stage.skid_word[index];
      "trigger.last_key":              trigger.last_key[index]               = ~trigger.last_key[index];
      "trigger.last_key_parity":       trigger.last_key_parity[index]        = ~trigger.last_key_parity[index];
      "fifo.fifo.rd_data":             fifo.fifo.rd_data[index]              = ~fifo.fifo.rd_data[index];
      "fifo.raw_word":                 fifo.raw_word[index]                  = ~fifo.raw_word[index];
      "fifo.front_word":               fifo.front_word[index]                = ~fifo.front_word[index];
      "fifo.check_data":               fifo.check_data[index]                = ~fifo.check_data[index];
      "fifo.check_syndrome":           fifo.check_syndrome[index]            = ~fifo.check_syndrome[index];
      "fifo.check_parity":             fifo.check_parity[index]              = ~fifo.check_parity[index];
      "fifo.check_overall":            fifo.check_overall                    = ~fifo.check_overall;
      "fifo.record_q":                 fifo.record_q[index]                  = ~fifo.record_q[index];
      "fifo.parity_q":                 fifo.parity_q[index]                  = ~fifo.parity_q[index];
      "fifo.damaged_q":                fifo.damaged_q                        = ~fifo.damaged_q;
      "capture.input_word[0]":         capture.input_word[0][index]          = ~capture.input_word[0][index];
      "capture.input_word[1]":         capture.input_word[1][index]          = ~capture.input_word[1][index];
      "capture.input_parity[0]":       capture.input_parity[0][index]        = ~capture.input_parity[0][index];
      "capture.input_parity[1]":       capture.input_parity[1][index]        = ~capture.input_parity[1][index];
      "capture.stage_data":            capture.stage_data[index]             = ~capture.stage_data[index];
      "capture.sdram_dq_out":          capture.sdram_dq_out[index]           = ~capture.sdram_dq_out[index];
      "capture.block_check":           capture.block_check[index]            = ~capture.block_check[index];
      default: begin
        $display("ERROR: no register %s", name);
        $finish;
      end
    endcase
  endtask

  task automatic upset_step(input longint cycle);
    string clock_name;
    if (upset_done || upset_name == "") return;
    if (upset_cycle >= 0 && cycle != upset_cycle) return;
    if (upset_record >= 0 || upset_by_word) begin
      if (!upset_armed) begin
        if (!holds(upset_name, upset_target)) return;
        upset_armed = 1'b1;
        upset_wait  = upset_delay;
      end
      if (upset_wait > 0) begin
        upset_wait--;
        return;
      end
    end
    flip(upset_name, upset_bit);
    upset_done = 1'b1;
    clock_name = sdram_side(upset_name) ? "sdram" : "decode";
    $display("upset %s bit %0d at %s cycle %0d", upset_name, upset_bit, clock_name, cycle);
  endtask

  // The feed loads the merge's output register at the falling edge.
  always @(posedge decode_clk) if (!decode_rst && !sdram_side(upset_name) && upset_name != "merge.output")
    #0.1 upset_step(decode_cycle);
  always @(negedge decode_clk) if (!decode_rst && upset_name == "merge.output") #0.1 upset_step(decode_cycle);
  always @(posedge sdram_clk)  if (!sdram_rst && sdram_side(upset_name))   #0.1 upset_step(sdram_cycle);

  // log the cycles in which the registers that seldom hold a word hold one
  bit    directed;
  string busy [$];

  always @(posedge decode_clk) begin
    #0.1;
    if (directed && !decode_rst) begin
      if (trigger.input_stage.current.skid)
        busy.push_back($sformatf("trigger.input_stage.skid_word %0d %016x", decode_cycle,
                                 trigger.input_stage.skid_word[63:0]));
      if (trigger.output_stage.current.skid)
        busy.push_back($sformatf("trigger.output_stage.skid_word %0d %016x", decode_cycle,
                                 trigger.output_stage.skid_word[63:0]));
      if (trigger.current.queue_valid)
        busy.push_back($sformatf("trigger.queue_word %0d %016x", decode_cycle, trigger.queue_word[63:0]));
    end
  end

  // ---------------------------------------------------------------- checks
  int passed = 0;
  int failed = 0;

  task automatic verdict(input string name, input bit ok);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", name);
  endtask

  // check the own TIMEBASE after every start, marked while the upper bits are in doubt
  task automatic check_own_timebases();
    for (int i = 0; i < start_word.size(); i++) begin
      logic [63:0] word;
      bit          ok;
      string       form;
      if (start_record[i] <= doubt_record) continue;
      word = start_word[i] < trigger_out.size() ? trigger_out[start_word[i]] : '0;
      ok   = word[63:60] == KIND_TIMEBASE && word[31:24] == 8'd0 && word[56] == own_mark[i] &&
             word[23:0] == own_upper[i];
      form = own_mark[i] ? "marked" : "unmarked";
      $display("  start %0d: first word %016x, expected a TIMEBASE of upper bits %06x, %s", i + 1, word,
               own_upper[i], form);
      if (doubt_record >= 0)
        verdict($sformatf("own TIMEBASE after start %0d %s, record %0d failed in the decision register", i + 1,
                          form, doubt_record), ok);
      else
        verdict($sformatf("own TIMEBASE after start %0d %s", i + 1, form), ok);
    end
  endtask

  // read the buffer back and decode it
  function automatic logic [24:0] location(input logic [24:0] word);
    return {word[11:10], word[24:12], word[9:0]};
  endfunction

  task automatic dump_buffer(input string prefix);
    for (int word = 0; word < int'(write_pointer); word++) begin
      bit          present;
      logic [71:0] value;
      logic [65:0] decoded;
      value   = memory.peek(location(25'(word)), present);
      decoded = secded_decode(value);
      $display("%sword %0d %016x %0d", prefix, word, decoded[63:0], present ? int'(decoded[65:64]) : 3);
    end
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    int  seed;
    longint traffic_start;
    longint traffic_end;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    plant    = $test$plusargs("plant");
    directed = $test$plusargs("directed");
    void'($value$plusargs("upset=%s", upset_name));
    void'($value$plusargs("bit=%d", upset_bit));
    void'($value$plusargs("cycle=%d", upset_cycle));
    void'($value$plusargs("record=%d", upset_record));
    upset_by_word = $value$plusargs("word=%h", upset_target);
    void'($value$plusargs("delay=%d", upset_delay));
    if ($value$plusargs("doubt=%d", doubt_record)) begin
      upset_name   = "trigger.decide_word";
      upset_bit    = 64;
      upset_record = doubt_record;
    end
    build_steps();
    begin
      int index;
      index = 0;
      foreach (steps[i]) if (steps[i].kind == STEP_RECORD) begin
        if (index == upset_record) upset_target = steps[i].record;
        index++;
      end
    end
    $display("record path testbench, seed %0d, %0d steps%s", seed, steps.size(), plant ? ", planted change" : "");

    repeat (4) @(posedge sdram_clk);
    @(negedge decode_clk);
    decode_rst = 1'b0;
    @(negedge sdram_clk);
    sdram_rst = 1'b0;

    // match one address on entry 0, firing, for every core
    write_entry(0, MATCH_ADDRESS, MATCH_ADDRESS, 11'b101_1111_1111);

    wait (state_out == S_IDLE);
    start_capture();

    traffic_start = decode_cycle;
    $display("traffic from decode cycle %0d sdram cycle %0d", traffic_start, sdram_cycle);
    feed();
    traffic_end = decode_cycle;
    $display("traffic to decode cycle %0d sdram cycle %0d", traffic_end, sdram_cycle);

    finish_capture("second ");

    foreach (offered[i]) $display("offered %0d %016x %02x", i, offered[i], offered_flip[i]);
    foreach (busy[i]) $display("busy %s", busy[i]);
    foreach (start_record[i]) $display("start %0d", start_record[i]);
    foreach (second_record[i]) $display("capture %0d", second_record[i]);
    foreach (host_cycle[i]) $display("host %0d", host_cycle[i]);
    foreach (steps[i]) if (steps[i].kind == STEP_RECORD && steps[i].dropped) $display("dropped %016x", steps[i].record);
    if (directed) begin
      check_own_timebases();
      if (doubt_record < 0) verdict("SDRAM timing", memory.errors == 0);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
