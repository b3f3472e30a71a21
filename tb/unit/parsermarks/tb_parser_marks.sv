// Shared parser upset marks testbench
`timescale 1ns / 1ps

module tb_parser_marks;

  localparam int CORES     = 8;
  localparam int SCENARIOS = 3;
  localparam int MASK_BITS = 1024;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic [CORES-1:0][2:0]       in_valid_tmr = '0;
  logic [CORES-1:0][63:0]      in_bytes = '0;
  logic [CORES-1:0][7:0]       in_parity = '0;
  logic [CORES-1:0][2:0][3:0]  in_count_tmr = '0;
  logic [CORES-1:0]            in_ready;
  logic [CORES-1:0][2:0]       close_req_tmr = '0;
  logic [CORES-1:0][3:0]       close_cause = '0;
  logic [CORES-1:0]            close_ack;
  logic [CORES-1:0][2:0]       wr_count;
  logic [CORES-1:0][3:0][63:0] wr_record;
  logic [CORES-1:0][3:0][7:0]  wr_parity;
  logic [CORES-1:0][47:0]      wm_in;
  logic [CORES-1:0][5:0]       wm_in_parity;
  logic [CORES-1:0]            wm_in_valid;
  logic [CORES-1:0][12:0]      bank_free = {CORES{13'd4096}};
  logic [2:0]                  resume = '0;
  logic [CORES-1:0]            core_enable = '1;
  logic [CORES-1:0][8:0]       vote_mismatch;

  always #5 clk = ~clk;

  shared_parser #(.CORES(CORES)) dut (.*);

  // Stimulus

  // one step of the port: a beat, an idle cycle or a close request
  localparam logic [1:0] ITEM_BEAT  = 2'd0;
  localparam logic [1:0] ITEM_IDLE  = 2'd1;
  localparam logic [1:0] ITEM_CLOSE = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  core;
    logic [3:0]  count;
    logic [3:0]  cause;
    logic [63:0] bytes;
  } item_t;

  item_t           schedule [SCENARIOS][$];
  byte unsigned    segment [$];
  longint unsigned stamp_now;
  int unsigned     address_now;
  string           scenario_name [SCENARIOS] = '{"short packets, core switch every frame",
                                                 "long packets, runs of frames",
                                                 "mixed packets, idle cycles and closes"};

  function automatic void put_sync();
    longint unsigned stamp;
    stamp = stamp_now + 64'($urandom_range(0, 90));
    segment.push_back(8'h3a);
    segment.push_back(8'hc5);
    segment.push_back(8'h5c);
    segment.push_back(8'ha3);
    address_now = $urandom();
    for (int b = 0; b < 4; b++) segment.push_back(byte'(address_now >> (8 * b)));
    segment.push_back(8'h26);
    for (int b = 0; b < 6; b++) segment.push_back(byte'(stamp >> (8 * b)));
    stamp_now = stamp;
  endfunction

  function automatic void put_address(input int size);
    address_now = $urandom();
    segment.push_back(byte'(8'h10 + size));
    for (int b = 0; b < size; b++) segment.push_back(byte'(address_now >> (8 * b)));
  endfunction

  // Move the timestamp forward. A short packet can only replace the bytes that differ, so the
  // size grows to cover them.
  function automatic void put_stamp(input int size);
    longint unsigned next;
    int needed;
    case ($urandom_range(0, 11))
      0:       next = (stamp_now | 64'hff_ffff) + 64'($urandom_range(1, 40));
      1:       next = stamp_now + 64'($urandom_range(0, 32'h40_0000));
      default: next = stamp_now + 64'($urandom_range(0, size == 1 ? 40 : 700));
    endcase
    next &= 64'h0000_ffff_ffff_ffff;
    needed = 1;
    for (int b = 0; b < 6; b++)
      if (((next ^ stamp_now) >> (8 * b)) & 64'hff) needed = b + 1;
    if (size < needed) size = needed;
    segment.push_back(byte'(8'h20 + size));
    for (int b = 0; b < size; b++) segment.push_back(byte'(next >> (8 * b)));
    stamp_now = next;
  endfunction

  // One stretch of a core's stream: a few random bytes, a SYNC, then packets of the scenario's
  // sizes. Unless a close comes first, the random bytes end the stretch before with a decode error.
  function automatic void put_segment(input int scenario, input int packets);
    for (int i = $urandom_range(0, 5); i > 0; i--) segment.push_back(byte'($urandom_range(1, 255)));
    put_sync();
    for (int p = 0; p < packets; p++) begin
      int pick;
      pick = $urandom_range(0, 99);
      case (scenario)
        0: begin
          if (pick < 60)      put_address(1);
          else if (pick < 85) put_stamp(1);
          else if (pick < 93) segment.push_back(8'h00);
          else                put_address(2);
        end
        1: begin
          if (pick < 35)      put_address(4);
          else if (pick < 50) put_address(3);
          else if (pick < 70) put_stamp($urandom_range(4, 6));
          else if (pick < 80) put_stamp(3);
          else if (pick < 92) put_sync();
          else                segment.push_back(8'h00);
        end
        default: begin
          if (pick < 40)      put_address($urandom_range(1, 4));
          else if (pick < 80) put_stamp($urandom_range(1, 6));
          else if (pick < 88) segment.push_back(8'h00);
          else if (pick < 90) segment.push_back(8'h40);
          else                put_sync();
        end
      endcase
    end
  endfunction

  // Scenario 0 switches core at every frame, scenario 1 sends runs of frames of one core, and
  // scenario 2 adds idle cycles and close requests between segments.
  function automatic void build_scenario(input int scenario);
    byte unsigned stream [CORES][$];
    int           segment_end [CORES][$];
    int           sent [CORES];
    int           core;
    int           run;
    item_t        items [$];

    // build each core's stream
    for (int c = 0; c < CORES; c++) begin
      stamp_now = c % 2 ? 64'h00_00ff_f000 + 64'($urandom_range(0, 4000)) : {$urandom_range(0, 255), $urandom()};
      for (int s = 0; s < 3; s++) begin
        segment.delete();
        put_segment(scenario, scenario == 0 ? 40 : 20);
        foreach (segment[i]) stream[c].push_back(segment[i]);
        segment_end[c].push_back(stream[c].size());
      end
      sent[c] = 0;
    end

    // interleave frames of 8 and 7 bytes
    run  = 0;
    core = 0;
    forever begin
      int open [$];
      for (int c = 0; c < CORES; c++) if (sent[c] < stream[c].size()) open.push_back(c);
      if (open.size() == 0) break;
      if (run == 0 || sent[core] >= stream[core].size()) begin
        core = open[$urandom_range(0, open.size() - 1)];
        run  = scenario == 1 ? $urandom_range(1, 6) : 1;
      end
      run--;
      if (scenario == 2 && $urandom_range(0, 9) == 0) begin
        item_t idle;
        idle = '{ITEM_IDLE, 3'd0, 4'd0, 4'd0, 64'd0};
        for (int i = $urandom_range(1, 4); i > 0; i--) items.push_back(idle);
      end
      for (int half = 0; half < 2; half++) begin
        item_t item;
        int    count;
        int    limit;
        limit = segment_end[core][0];
        count = half == 0 ? 8 : 7;
        if (count > limit - sent[core]) count = limit - sent[core];
        if (count == 0) break;
        item       = '{ITEM_BEAT, 3'(core), 4'(count), 4'd0, 64'd0};
        for (int b = 0; b < count; b++) item.bytes[8*b +: 8] = stream[core][sent[core] + b];
        items.push_back(item);
        sent[core] += count;
      end
      if (sent[core] == segment_end[core][0]) begin
        item_t close;
        close = '{ITEM_CLOSE, 3'(core), 4'd0, 4'($urandom_range(4, 7)), 64'd0};
        void'(segment_end[core].pop_front());
        if (scenario == 2 && segment_end[core].size() != 0 && $urandom_range(0, 3) != 0)
          items.push_back(close);
        run = 0;
      end
    end
    schedule[scenario] = items;
  endfunction

  // The pick_slot target takes bits 11:6 of a window control copy, under group_core and retake.
  // Check that those bits are the slot selects whenever the copies run.
  bit layout_wrong = 0;

  always @(negedge clk)
    if (!rst && dut.window.gen_copy[0].copy.q[11:6] != dut.window.control_q[0].pick_slot) layout_wrong = 1;

  // Bank model

  // Every bank checks the parity of each written record and sets its mark on a failure.
  longint unsigned written [CORES][$];
  int              cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst)
      for (int c = 0; c < CORES; c++)
        for (int r = 0; r < int'(wr_count[c]); r++) begin
          logic [63:0] record;
          record = wr_record[c][r];
          for (int b = 0; b < 8; b++)
            if (^record[8*b +: 8] != wr_parity[c][r][b]) record[56] = 1'b1;
          written[c].push_back(record);
        end
  end

  // count the checks that fire, to show that an equal run met its protection
  int retakes;
  int spare_reads;

  always @(posedge clk)
    if (!rst) begin
      bit stamp_bad;
      if (dut.window.hold.retake_start && dut.window.advance) retakes++;
      if (dut.window.advance && (dut.window.rows_bad || ^{dut.window.r_ends, dut.window.r_ends_parity}))
        spare_reads++;
      stamp_bad = 0;
      for (int e = 0; e < 4; e++)
        for (int b = 0; b < 6; b++) stamp_bad |= ^dut.decoder.placed_stamp[e][b];
      if (stamp_bad) spare_reads++;
    end

  // Port driver

  // Inputs change a step after the clock edge and the ready is read at the falling edge, as in the
  // shared parser testbench.
  task automatic put_beat(input item_t item);
    bit ready_seen;
    #1;
    in_bytes[item.core]  <= item.bytes;
    for (int b = 0; b < 8; b++) in_parity[item.core][b] <= ^item.bytes[8*b +: 8];
    in_count_tmr[item.core] <= {3{item.count}};
    in_valid_tmr[item.core] <= 3'b111;
    do begin
      @(negedge clk);
      ready_seen = in_ready[item.core];
      @(posedge clk);
    end while (!ready_seen);
    #1;
    in_valid_tmr <= '0;
    in_bytes     <= '0;
    in_parity    <= '0;
    in_count_tmr <= '0;
  endtask

  task automatic put_close(input int core, input logic [3:0] cause);
    #1;
    close_cause[core]   <= cause;
    close_req_tmr[core] <= 3'b111;
    do @(posedge clk); while (!close_ack[core]);
    #1;
    close_req_tmr[core] <= 3'b000;
    do @(posedge clk); while (close_ack[core]);
  endtask

  int traffic_end;

  task automatic drive(input int scenario);
    foreach (schedule[scenario][i]) begin
      item_t item;
      item = schedule[scenario][i];
      case (item.kind)
        ITEM_BEAT:  put_beat(item);
        ITEM_CLOSE: put_close(int'(item.core), item.cause);
        default:    @(posedge clk);
      endcase
    end
    traffic_end = cycle;
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = wr_count == '0 ? quiet + 1 : 0;
    end
  endtask

  // The context stores have no reset, because the bitstream loads them. Load them again so that
  // every run starts as the clean run did, whatever an upset left in them.
  task automatic load_stores();
    for (int e = 0; e < CORES; e++) begin
      dut.window.history.gen_memory.entry[e]           = '0;
      dut.decoder.running.gen_memory.entry[e]          = '0;
      dut.decoder.gap.gen_memory.entry[e]              = '0;
      dut.decoder.gen_copy_time[0].copy.entry[e]       = '0;
      dut.decoder.gen_copy_time[1].copy.entry[e]       = '0;
      dut.decoder.gen_copy_time[2].copy.entry[e]       = '0;
    end
  endtask

  // reset, then close every stream as the deformatter does when the reset ends
  task automatic start_run();
    for (int c = 0; c < CORES; c++) written[c].delete();
    load_stores();
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    for (int c = 0; c < CORES; c++) begin
      close_cause[c]   <= 4'd5;
      close_req_tmr[c] <= 3'b111;
    end
    do @(posedge clk); while (close_ack != '1);
    close_req_tmr <= '0;
    do @(posedge clk); while (close_ack != '0);
    for (int c = 0; c < CORES; c++) written[c].delete();
    cycle       = 0;
    retakes     = 0;
    spare_reads = 0;
  endtask

  // Upset targets

  localparam int TARGETS = 97;

  // Control copies must mask an upset. Any other register may mark the records it touched.
  typedef enum int {DATAPATH, CONTROL} protection_t;

  logic [MASK_BITS-1:0] mask;
  logic [MASK_BITS-1:0] target_value;

  `define UPSET(number, label, kind, path) \
    number: begin \
      name       = label; \
      protection = kind; \
      width      = $bits(path); \
      value      = path; \
      if (apply) path = path ^ mask; \
    end

  // A copy is a generate block, which takes only a constant index.
  `define UPSET_COPIES(number, label, scope, path) \
    number: begin \
      name       = label; \
      protection = CONTROL; \
      width      = $bits(scope[0].path); \
      value      = scope[0].path; \
      if (apply) \
        case (copy) \
          0:       scope[0].path = scope[0].path ^ mask; \
          1:       scope[1].path = scope[1].path ^ mask; \
          default: scope[2].path = scope[2].path ^ mask; \
        endcase \
    end

  // Apply an upset, or only give the target's name and width. A store entry or a copy is chosen by
  // the high bits of where.
  task automatic upset(input int target, input bit apply, input int where, output string name,
                       output protection_t protection, output int width);
    logic [MASK_BITS-1:0] value;
    int entry;
    int copy;
    entry = (where >> 8) % CORES;
    copy  = (where >> 8) % 3;
    value = '0;
    case (target)
      // input and history stages
      `UPSET(0,  "a_byte",          DATAPATH, dut.window.a_byte)
      `UPSET(1,  "b_byte",          DATAPATH, dut.window.b_byte)
      `UPSET(2,  "b_hist",          DATAPATH, dut.window.b_hist)
      `UPSET(3,  "b_cause",         DATAPATH, dut.window.b_cause)

      // table stages ahead of the walk step
      `UPSET(4,  "c_walk",          DATAPATH, dut.window.c_walk)
      `UPSET(5,  "c_parity",        DATAPATH, dut.window.c_parity)
      `UPSET(6,  "d_walk",          DATAPATH, dut.window.d_walk)
      `UPSET(7,  "d_parity",        DATAPATH, dut.window.d_parity)
      `UPSET(8,  "e_walk",          DATAPATH, dut.window.e_walk)
      `UPSET(9,  "e_parity",        DATAPATH, dut.window.e_parity)
      `UPSET(10, "f_walk",          DATAPATH, dut.window.f_walk)
      `UPSET(11, "f_parity",        DATAPATH, dut.window.f_parity)
      `UPSET(12, "g_ends",          DATAPATH, dut.window.g_ends)
      `UPSET(13, "g_parity",        DATAPATH, dut.window.g_parity)

      // walk step stage and its second registers
      `UPSET(14, "r_rows",          DATAPATH, dut.window.r_rows)
      `UPSET(15, "r_rows_parity",   DATAPATH, dut.window.r_rows_parity)
      `UPSET(16, "r_ends",          DATAPATH, dut.window.r_ends)
      `UPSET(17, "r_ends_parity",   DATAPATH, dut.window.r_ends_parity)
      `UPSET(18, "rows_spare",      DATAPATH, dut.window.rows_spare.q)
      `UPSET(19, "ends_spare",      DATAPATH, dut.window.ends_spare.q)

      // byte stages
      `UPSET(20, "c_comb",          DATAPATH, dut.window.c_comb)
      `UPSET(21, "d_comb",          DATAPATH, dut.window.d_comb)
      `UPSET(22, "e_comb",          DATAPATH, dut.window.e_comb)
      `UPSET(23, "f_comb",          DATAPATH, dut.window.f_comb)
      `UPSET(24, "g_comb",          DATAPATH, dut.window.g_comb)
      `UPSET(25, "r_comb",          DATAPATH, dut.window.r_comb)
      `UPSET(26, "h_comb",          DATAPATH, dut.window.h_comb)
      `UPSET(27, "i_comb",          DATAPATH, dut.window.i_comb)
      `UPSET(28, "j_comb",          DATAPATH, dut.window.j_comb)
      `UPSET(29, "x_comb",          DATAPATH, dut.window.x_comb)

      // header classes carried beside the bytes
      `UPSET(30, "c_class",         DATAPATH, dut.window.c_class)
      `UPSET(31, "d_class",         DATAPATH, dut.window.d_class)
      `UPSET(32, "e_class",         DATAPATH, dut.window.e_class)
      `UPSET(33, "f_class",         DATAPATH, dut.window.f_class)
      `UPSET(34, "g_class",         DATAPATH, dut.window.g_class)
      `UPSET(35, "r_class",         DATAPATH, dut.window.r_class)
      `UPSET(36, "h_class",         DATAPATH, dut.window.h_class)
      `UPSET(37, "i_class",         DATAPATH, dut.window.i_class)
      `UPSET(38, "j_class",         DATAPATH, dut.window.j_class)

      // close causes
      `UPSET(39, "g_cause",         DATAPATH, dut.window.g_cause)
      `UPSET(40, "x_cause",         DATAPATH, dut.window.x_cause)

      // packet starts, ranks and the packet list
      `UPSET(41, "h_ends",          DATAPATH, dut.window.h_ends)
      `UPSET(42, "h_start",         DATAPATH, dut.window.h_start)
      `UPSET(43, "h_error",         DATAPATH, dut.window.h_error)
      `UPSET(44, "i_start",         DATAPATH, dut.window.i_start)
      `UPSET(45, "i_error",         DATAPATH, dut.window.i_error)
      `UPSET(46, "i_rank",          DATAPATH, dut.window.i_rank)
      `UPSET(47, "j_list",          DATAPATH, dut.window.j_list)
      `UPSET(48, "j_meta",          DATAPATH, dut.window.j_meta)
      `UPSET(49, "j_check",         DATAPATH, dut.window.j_check)

      // row slots
      `UPSET(50, "row_comb",        DATAPATH, dut.window.row_comb)
      `UPSET(51, "row_list",        DATAPATH, dut.window.row_list)
      `UPSET(52, "row_meta",        DATAPATH, dut.window.row_meta)
      `UPSET(53, "row_check",       DATAPATH, dut.window.row_check)
      `UPSET(54, "row_cause",       DATAPATH, dut.window.row_cause)

      // row pick and the group register
      `UPSET(55, "pick_at",         DATAPATH, dut.window.pick_at)
      `UPSET(56, "pick_meta",       DATAPATH, dut.window.pick_meta)
      `UPSET(57, "pick_check",      DATAPATH, dut.window.pick_check)
      `UPSET(58, "pick_packets",    DATAPATH, dut.window.pick_packets)
      `UPSET(59, "pick_close",      DATAPATH, dut.window.pick_close)
      `UPSET(60, "pick_cause",      DATAPATH, dut.window.pick_cause)
      `UPSET(61, "group",           DATAPATH, dut.window.group)

      // decode stage
      `UPSET(62, "decoded_packets", DATAPATH, dut.decoder.decoded_packets)
      `UPSET(63, "decoded_kind",    DATAPATH, dut.decoder.decoded_kind)
      `UPSET(64, "decoded_stamp",   DATAPATH, dut.decoder.decoded_stamp)
      `UPSET(65, "decoded_address", DATAPATH, dut.decoder.decoded_address)
      `UPSET(66, "decoded_backward", DATAPATH, dut.decoder.decoded_backward)
      `UPSET(67, "decoded_crosses", DATAPATH, dut.decoder.decoded_crosses)

      // place stage and the record port
      `UPSET(68, "placed_stamp",    DATAPATH, dut.decoder.placed_stamp)
      `UPSET(69, "stamp_spare",     DATAPATH, dut.decoder.stamp_spare.q)
      `UPSET(70, "placed_address",  DATAPATH, dut.decoder.placed_address)
      `UPSET(71, "placed_gap_start", DATAPATH, dut.decoder.placed_gap_start)
      `UPSET(72, "placed_kind",     DATAPATH, dut.decoder.placed_kind)
      `UPSET(73, "placed_main",     DATAPATH, dut.decoder.placed_main)
      `UPSET(74, "written_record",  DATAPATH, dut.decoder.written_record)
      `UPSET(75, "written_parity",  DATAPATH, dut.decoder.written_parity)

      // context stores with byte parity
      `UPSET(76, "history entry",   DATAPATH, dut.window.history.gen_memory.entry[entry])
      `UPSET(77, "running entry",   DATAPATH, dut.decoder.running.gen_memory.entry[entry])
      `UPSET(78, "gap entry",       DATAPATH, dut.decoder.gap.gen_memory.entry[entry])

      // control copies
      `UPSET_COPIES(79, "window control copy", dut.window.gen_copy, copy.q)
      `UPSET_COPIES(80, "walk context copy",   dut.window.gen_copy_context, copy.q)
      `UPSET_COPIES(81, "decoder tag copy",    dut.decoder.gen_copy_tag, copy.q)
      `UPSET_COPIES(82, "stream state copy",   dut.decoder.gen_copy_state, copy.q)
      `UPSET_COPIES(83, "upper stamp copy",    dut.decoder.gen_copy_time, copy.entry[entry])
      `UPSET_COPIES(84, "pick_slot copy",      dut.window.gen_copy, copy.q[11:6])
      `UPSET_COPIES(85, "stream entry copy",   dut.decoder.gen_copy_entry, copy.q)

      // single registers outside the protection list
      `UPSET(86, "i_total",         DATAPATH, dut.window.i_total)
      `UPSET(87, "decoded_close",   DATAPATH, dut.decoder.decoded_close)
      `UPSET(88, "decoded_cause",   DATAPATH, dut.decoder.decoded_cause)
      `UPSET(89, "bank_low",        DATAPATH, dut.decoder.bank_low)
      `UPSET(90, "bank_open",       DATAPATH, dut.decoder.bank_open)
      `UPSET(91, "placed_timebase", DATAPATH, dut.decoder.placed_timebase)
      `UPSET(92, "placed_gap",      DATAPATH, dut.decoder.placed_gap)
      `UPSET(93, "placed_event",    DATAPATH, dut.decoder.placed_event)
      `UPSET(94, "placed_cause",    DATAPATH, dut.decoder.placed_cause)
      `UPSET(95, "placed_range_lost", DATAPATH, dut.decoder.placed_range_lost)
      `UPSET(96, "wr_count",        DATAPATH, dut.decoder.wr_count)
      default: begin
        name       = "none";
        protection = DATAPATH;
        width      = 0;
      end
    endcase
    target_value = value;
  endtask

  `undef UPSET
  `undef UPSET_COPIES

  // Verdicts

  longint unsigned clean [SCENARIOS][CORES][$];
  int              clean_end [SCENARIOS];
  string           finding;

  // Align one core's records with the clean run's. A marked record may stand in place of a clean
  // record or be inserted before one, at no cost. Every lost, extra or unmarked changed record costs
  // one. The records before the first and after the last difference are left out of the table, which
  // then stays small.
  function automatic int misaligned(input int scenario, input int core);
    int head, tail, rows, columns;
    int cost [];
    head = 0;
    while (head < written[core].size() && head < clean[scenario][core].size() &&
           written[core][head] == clean[scenario][core][head]) head++;
    tail = 0;
    while (tail < written[core].size() - head && tail < clean[scenario][core].size() - head &&
           written[core][written[core].size() - 1 - tail] ==
           clean[scenario][core][clean[scenario][core].size() - 1 - tail]) tail++;
    rows    = written[core].size() - head - tail;
    columns = clean[scenario][core].size() - head - tail;
    cost    = new[(rows + 1) * (columns + 1)];
    for (int i = 0; i <= rows; i++)
      for (int j = 0; j <= columns; j++) begin
        int best;
        longint unsigned got, want;
        if (i == 0) begin
          cost[j] = j;
          continue;
        end
        got  = written[core][head + i - 1];
        best = cost[(i - 1) * (columns + 1) + j] + (got[56] ? 0 : 1);
        if (j > 0) begin
          want = clean[scenario][core][head + j - 1];
          best = min(best, cost[i * (columns + 1) + j - 1] + 1);
          best = min(best, cost[(i - 1) * (columns + 1) + j - 1] + (got == want || got[56] ? 0 : 1));
        end
        cost[i * (columns + 1) + j] = best;
      end
    return cost[rows * (columns + 1) + columns];
  endfunction

  function automatic int min(input int a, input int b);
    return a < b ? a : b;
  endfunction

  // Name the first difference of a missed run, walking both lists with marked records skipped.
  function automatic string first_difference(input int scenario, input int c);
    int u, k;
    u = 0;
    k = 0;
    while (u < written[c].size() || k < clean[scenario][c].size()) begin
      longint unsigned got, want;
      if (u >= written[c].size())
        return $sformatf("core %0d lost record %0d (%016x) at the end", c, k, clean[scenario][c][k]);
      got = written[c][u];
      if (k < clean[scenario][c].size()) want = clean[scenario][c][k];
      if (k < clean[scenario][c].size() && got == want) begin
        u++;
        k++;
        continue;
      end
      if (got[56]) begin
        if (k < clean[scenario][c].size() && !(u + 1 < written[c].size() && written[c][u + 1] == want)) k++;
        u++;
        continue;
      end
      if (k >= clean[scenario][c].size() || (u + 1 < written[c].size() && written[c][u + 1] == want))
        return $sformatf("core %0d extra unmarked record %0d (%016x)", c, u, got);
      if (got[63:60] == 4'd4)
        return $sformatf("core %0d record %0d is an unmarked OPEN_GAP (%016x) in place of %016x", c, u, got, want);
      if (got[63:60] == 4'd3)
        return $sformatf("core %0d record %0d is an unmarked GAP (%016x) in place of %016x", c, u, got, want);
      if (k + 1 < clean[scenario][c].size() && got == clean[scenario][c][k + 1])
        return $sformatf("core %0d lost record %0d (%016x)", c, k, want);
      return $sformatf("core %0d record %0d wrong and unmarked: %016x, clean %016x", c, u, got, want);
    end
    return $sformatf("core %0d records do not align with the clean run", c);
  endfunction

  // 0 equal, 1 marked, 2 miss, with finding naming the first miss. After a control upset every
  // record must be equal.
  function automatic int classify(input int scenario, input bit expect_equal);
    int verdict;
    verdict = 0;
    finding = "";
    for (int c = 0; c < CORES; c++) begin
      bit differs;
      differs = written[c].size() != clean[scenario][c].size();
      foreach (written[c][i]) if (i < clean[scenario][c].size() && written[c][i] != clean[scenario][c][i]) differs = 1;
      if (!differs) continue;
      if (expect_equal) begin
        finding = $sformatf("core %0d records differ after a copy upset: %s", c, first_difference(scenario, c));
        return 2;
      end
      if (misaligned(scenario, c) != 0) begin
        finding = first_difference(scenario, c);
        return 2;
      end
      verdict = 1;
    end
    return verdict;
  endfunction

  // the store entry or copy that an upset of a target chose
  function automatic string index_of(input int target, input int where);
    case (target)
      76, 77, 78: return $sformatf(" of entry %0d", (where >> 8) % CORES);
      79, 80, 81, 82, 84, 85: return $sformatf(" of copy %0d", (where >> 8) % 3);
      83:         return $sformatf(" of copy %0d entry %0d", (where >> 8) % 3, (where >> 8) % CORES);
      default:    return "";
    endcase
  endfunction

  function automatic bit same_records(input int scenario);
    for (int c = 0; c < CORES; c++) begin
      if (written[c].size() != clean[scenario][c].size()) return 0;
      foreach (written[c][i]) if (written[c][i] != clean[scenario][c][i]) return 0;
    end
    return 1;
  endfunction

  // the records of one core around a difference, upset run beside clean run
  function automatic void show_core(input int scenario, input int core);
    int first;
    first = 0;
    while (first < written[core].size() && first < clean[scenario][core].size() &&
           written[core][first] == clean[scenario][core][first]) first++;
    for (int i = first - 3; i < first + 12; i++)
      if (i >= 0 && (i < written[core].size() || i < clean[scenario][core].size()))
        $display("    %4d  %016x  %016x", i, i < written[core].size() ? written[core][i] : 64'd0,
                 i < clean[scenario][core].size() ? clean[scenario][core][i] : 64'd0);
  endfunction

  // Runs

  int passed;
  int failed;

  task automatic finish_test(input string name, input bit ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic clean_run(input int scenario);
    start_run();
    drive(scenario);
    settle();
  endtask

  initial begin
    int seed;
    int upsets;
    int first;
    int last;
    bit plant;
    int replay_target;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("upsets=%d", upsets)) upsets = 6;
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = TARGETS - 1;
    plant = $test$plusargs("plant");
    if ($value$plusargs("replay=%d", replay_target)) begin
      first = replay_target;
      last  = replay_target;
    end else replay_target = -1;
    void'($urandom(seed));
    $display("parser upset marks, seed %0d, %0d upsets per target and scenario", seed, upsets);
    if (plant) $display("planted record changes after the parser");

    // clean runs, each twice, which must agree and carry no mark
    for (int s = 0; s < SCENARIOS; s++) begin
      int records;
      int marks;
      int kinds [8];
      bit same;
      build_scenario(s);
      clean_run(s);
      clean_end[s] = traffic_end;
      records = 0;
      marks   = 0;
      kinds   = '{default: 0};
      for (int c = 0; c < CORES; c++) begin
        clean[s][c] = written[c];
        records += written[c].size();
        foreach (written[c][i]) begin
          marks += int'(written[c][i][56]);
          kinds[written[c][i][62:60]]++;
        end
      end
      clean_run(s);
      same = same_records(s);
      $display("scenario %0d (%s): %0d items, %0d records, traffic for %0d cycles, %0d marked", s,
               scenario_name[s], schedule[s].size(), records, clean_end[s], marks);
      if (!same) $display("  DIFFERS WHEN REPEATED");
      $display("  ADDRESS %0d, SYNC %0d, TIMEBASE %0d, GAP %0d, OPEN_GAP %0d", kinds[0], kinds[1], kinds[2],
               kinds[3], kinds[4]);
      finish_test($sformatf("clean run of scenario %0d", s), same && marks == 0 && records > 0 && !layout_wrong);
    end

    // one upset per run
    for (int t = first; t <= last && t < TARGETS; t++) begin
      string       name;
      protection_t protection;
      int          width;
      int          counts [3];
      int          target_retakes;
      int          target_spare_reads;
      counts             = '{0, 0, 0};
      target_retakes     = 0;
      target_spare_reads = 0;
      upset(t, 0, 0, name, protection, width);
      for (int s = 0; s < SCENARIOS; s++) begin
        int loads [$];

        // find the cycles in which the register takes a new value, from a clean run
        loads.delete();
        if (protection == DATAPATH && index_of(t, 0) == "") begin
          bit sampling;
          start_run();
          sampling = 1;
          fork
            begin
              drive(s);
              settle();
              sampling = 0;
            end
            begin
              logic [MASK_BITS-1:0] last_value;
              string                ignored_name;
              protection_t          ignored_protection;
              int                   ignored_width;
              int                   count;
              count      = 0;
              last_value = '0;
              while (sampling) begin
                @(posedge clk);
                #2;
                count++;
                upset(t, 0, 0, ignored_name, ignored_protection, ignored_width);
                if (target_value != last_value && count <= clean_end[s] + 20) loads.push_back(count);
                last_value = target_value;
              end
            end
          join
        end

        for (int n = 0; n < upsets; n++) begin
          int where;
          int position;
          int at;
          int verdict;
          bit unseen;
          position = $urandom_range(0, width - 1);
          where    = $urandom_range(0, 255) << 8;
          at       = $urandom_range(5, clean_end[s] + 20);

          // every other upset follows a load, so that a register that seldom changes is hit live
          if (n % 2 == 1 && loads.size() != 0) at = loads[$urandom_range(0, loads.size() - 1)];

          // replay one upset, given as +replay=target +scenario=s +bit=b +cycle=c +index=i
          if (replay_target >= 0) begin
            int index;
            if (n != 0 || (!$value$plusargs("scenario=%d", index) || index != s)) continue;
            if (!$value$plusargs("bit=%d", position) || !$value$plusargs("cycle=%d", at)) begin
              $display("replay needs +scenario, +bit and +cycle");
              failed++;
              continue;
            end
            if ($value$plusargs("index=%d", index)) where = index << 8;
          end
          mask           = '0;
          mask[position] = 1'b1;

          // a planted copy upset inverts nothing, which the vote check must catch
          if (plant && protection == CONTROL && t != 83) mask = '0;
          start_run();
          fork
            drive(s);
            begin
              string       ignored_name;
              protection_t ignored_protection;
              int          ignored_width;
              repeat (at) @(posedge clk);
              #2;
              upset(t, 1, where, ignored_name, ignored_protection, ignored_width);

              // a copy that the voters do not see was never upset
              @(negedge clk);
              unseen = protection == CONTROL && t != 83 && vote_mismatch == '0;
            end
          join
          settle();

          // flip a payload bit of one record after the parser, with no mark
          if (plant && protection != CONTROL) begin
            for (int c = 0; c < CORES; c++)
              if (written[c].size() > 4) begin
                int middle;
                middle = written[c].size() / 2;
                written[c][middle] = written[c][middle] ^ 64'd1;
                break;
              end
          end
          verdict = classify(s, protection == CONTROL);
          target_retakes     += retakes;
          target_spare_reads += spare_reads;
          if (unseen) begin
            verdict = 2;
            finding = "the voters never saw the upset";
          end
          counts[verdict]++;
          if (verdict == 2)
            $display("  miss: %s bit %0d%s at cycle %0d of scenario %0d: %s", name, position,
                     index_of(t, where), at, s, finding);
          if (replay_target >= 0) begin
            $display("  replay of %s bit %0d%s at cycle %0d of scenario %0d, verdict %0d (0 equal, 1 marked, 2 missed)",
                     name, position, index_of(t, where), at, s, verdict);
            for (int c = 0; c < CORES; c++) begin
              bit differs;
              differs = written[c].size() != clean[s][c].size();
              foreach (written[c][i]) if (i < clean[s][c].size() && written[c][i] != clean[s][c][i]) differs = 1;
              if (differs) begin
                $display("  core %0d, record, upset run, clean run", c);
                show_core(s, c);
              end
            end
          end
          finish_test($sformatf("%s bit %0d at cycle %0d of scenario %0d", name, position, at, s), verdict != 2);
        end
      end
      $display("%-20s %0d bits, %s: %0d equal, %0d marked, %0d missed, %0d retakes, %0d second-register reads",
               name, width, protection == CONTROL ? "copies" : "datapath", counts[0], counts[1], counts[2],
               target_retakes, target_spare_reads);
    end

    // the clean runs again, after every upset
    for (int s = 0; s < SCENARIOS; s++) begin
      clean_run(s);
      if (same_records(s)) $display("scenario %0d after the upsets: repeats exactly", s);
      else $display("scenario %0d after the upsets: DIFFERS FROM THE CLEAN RUN", s);
      finish_test($sformatf("clean run of scenario %0d after the upsets", s), same_records(s) && !layout_wrong);
    end
    if (layout_wrong) $display("pick_slot is not at bits 11:6 of the window control copies");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "parser upset marks failed");
    $finish;
  end

  initial begin
    #1s;
    $fatal(1, "parser upset marks testbench timed out");
  end

endmodule
