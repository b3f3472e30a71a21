// Trigger and record filter
module trigger_filter
  import eltanin_pkg::*;
#(
  parameter int NUM_RANGES  = 4,
  parameter int NUM_ENTRIES = 8,
  localparam int TABLE_WORDS = 2 * NUM_ENTRIES,
  localparam int TABLE_ADDRESS_BITS = $clog2(TABLE_WORDS)
) (
  input  logic        clk,
  input  logic        rst,

  // merged stream
  input  logic        in_valid,
  input  logic [63:0] in_record,
  input  logic [7:0]  in_parity,
  output logic        in_ready,

  // to the record FIFO
  output logic        out_valid,
  output logic [63:0] out_record,
  output logic [7:0]  out_parity,
  input  logic        out_ready,

  // merge state
  input  logic [47:0] watermark [NUM_CORES],
  input  logic [5:0]  watermark_parity [NUM_CORES],
  input  logic        all_closed_empty,
  input  logic        feed_idle,           // no record held between the banks and in_valid

  // sources, synchronized to clk
  input  logic        error_line,
  input  logic        watchdog_line,

  // commands, one cycle each
  input  logic        start,               // a capture starts
  input  logic        keep_key,            // the start ends a decode reset and keeps the release key
  input  logic        arm_command,
  input  logic        disarm_command,
  input  logic        host_trigger,
  input  logic        clear_counts,

  // configuration
  input  logic        count_enable,        // 0 leaves the capture running after a trigger
  input  logic [31:0] post_trigger_count,
  input  logic [31:0] pretrigger_count,
  input  logic        arm_mode,
  input  logic [2:1]  line_polarity,       // 1: active low
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:1]  source_enable,       // source 4, the ordered pair, is not built
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  filter_core_mask,
  input  logic [1:0]  filter_kind_mask,    // {SYNC, ADDRESS}
  input  logic [31:0] filter_low  [NUM_RANGES],
  input  logic [31:0] filter_high [NUM_RANGES],
  input  logic [NUM_RANGES-1:0] filter_range_enable,

  // match table: configuration writes and the scrub port
  input  logic                          table_write,
  input  logic [TABLE_ADDRESS_BITS-1:0] table_address,
  input  logic [63:0]                   table_data,
  input  logic                          scrub_read,
  input  logic [TABLE_ADDRESS_BITS-1:0] scrub_address,
  output logic                          scrub_ack,
  output logic [71:0]                   scrub_word,
  input  logic                          scrub_write,
  input  logic [71:0]                   scrub_write_word,
  output logic                          scrub_dropped,

  // status
  output logic        capturing,
  output logic        capture_done,
  output logic [2:0]  trigger_state,
  output logic [3:0]  trigger_source,
  output logic [5:1]  fired_sources,
  output logic [31:0] post_remaining,
  output logic [47:0] wait_key,
  output logic [31:0] ignored_count,
  output logic [31:0] error_line_count,
  output logic [31:0] watchdog_line_count,
  output logic [31:0] not_forwarded_count,
  output logic [31:0] match_hit_count   [NUM_ENTRIES],
  output logic [31:0] core_drop_count   [NUM_CORES],
  output logic [31:0] range_drop_count  [NUM_RANGES],
  output logic [TABLE_WORDS-1:0] table_lost,
  output logic [31:0] table_corrected_count,
  output logic        table_uncorrectable,

  // event counters: host read of one counter, and the store's own errors
  input  logic        count_read,
  input  logic [4:0]  count_index,
  output logic        count_ack,
  output logic [31:0] count_data,
  output logic [31:0] count_corrected_count,
  output logic [31:0] count_uncorrectable_count,
  output logic        count_uncorrectable,
  output logic        vote_mismatch
);

  // one bit per state, so that a state test is a single flip-flop's vote
  typedef enum logic [6:0] {
    S_IDLE     = 7'b0000001,
    S_DISARMED = 7'b0000010,
    S_ARMED    = 7'b0000100,
    S_WAITING  = 7'b0001000,
    S_COUNTING = 7'b0010000,
    S_DONE     = 7'b0100000,
    S_RUNNING  = 7'b1000000   // triggered with no count
  } state_t;

  localparam int IDLE     = 0;
  localparam int DISARMED = 1;
  localparam int ARMED    = 2;
  localparam int WAITING  = 3;
  localparam int COUNTING = 4;
  localparam int DONE     = 5;
  localparam int RUNNING  = 6;

  // ---------------------------------------------------------------- filter
  // The drop decision is taken as a record enters the input stage and
  // travels with it, with the ranges that hold the record.
  /* verilator lint_off UNUSEDSIGNAL */
  record_t                arriving;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_RANGES-1:0]  arriving_ranges;
  logic                   arriving_filtered;
  logic                   arriving_kind_ok;

  assign arriving = record_t'(in_record);

  always_comb
    for (int r = 0; r < NUM_RANGES; r++)
      arriving_ranges[r] = filter_range_enable[r] && arriving.payload >= filter_low[r]
                        && arriving.payload <= filter_high[r];

  assign arriving_kind_ok  = arriving.kind == KIND_ADDRESS || arriving.kind == KIND_SYNC;
  assign arriving_filtered = arriving_kind_ok
                          && ((arriving.kind == KIND_ADDRESS && filter_kind_mask[0])
                              || (arriving.kind == KIND_SYNC && filter_kind_mask[1])
                              || filter_core_mask[arriving.core] || arriving_ranges != '0);

  // ---------------------------------------------------------------- stages
  localparam int HEAD_BITS = 64 + 1 + NUM_RANGES;

  logic                  head_valid;
  logic [HEAD_BITS-1:0]  head_word;
  logic [8:0]            head_parity;
  logic                  head_ready;
  logic                  head_empty;
  logic                  send_valid;
  record_t               send_record;
  logic [7:0]            send_parity;
  logic                  send_ready;
  logic                  send_empty;
  logic [1:0]            stage_mismatch;

  skid_buffer #(.WIDTH(HEAD_BITS)) input_stage (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_data    ({arriving_ranges, arriving_filtered, in_record}),
    .in_parity  ({^{arriving_ranges, arriving_filtered}, in_parity}),
    .in_ready   (in_ready),
    .out_valid  (head_valid),
    .out_data   (head_word),
    .out_parity (head_parity),
    .out_ready  (head_ready),
    .empty      (head_empty),
    .mismatch   (stage_mismatch[0])
  );

  skid_buffer #(.WIDTH(64)) output_stage (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (send_valid),
    .in_data    (send_record),
    .in_parity  (send_parity),
    .in_ready   (send_ready),
    .out_valid  (out_valid),
    .out_data   (out_record),
    .out_parity (out_parity),
    .out_ready  (out_ready),
    .empty      (send_empty),
    .mismatch   (stage_mismatch[1])
  );

  // ---------------------------------------------------------------- match table
  logic [63:0]            table_data_q [TABLE_WORDS];
  logic                   table_in_error [3];
  logic [TABLE_WORDS-1:0] table_lost_copy [3];
  logic                   table_mismatch;
  logic                   table_corrected [3];

  trigger_match_table #(.NUM_ENTRIES(NUM_ENTRIES)) match_table (
    .clk              (clk),
    .rst              (rst),
    .write            (table_write),
    .write_address    (table_address),
    .write_data       (table_data),
    .scrub_read       (scrub_read),
    .scrub_address    (scrub_address),
    .scrub_ack        (scrub_ack),
    .scrub_word       (scrub_word),
    .scrub_write      (scrub_write),
    .scrub_write_word (scrub_write_word),
    .scrub_dropped    (scrub_dropped),
    .data             (table_data_q),
    .in_error         (table_in_error),
    .lost             (table_lost_copy),
    .corrected        (table_corrected),
    .uncorrectable    (table_uncorrectable),
    .mismatch         (table_mismatch)
  );

  assign table_lost = table_lost_copy[0];

  // ---------------------------------------------------------------- largest watermark
  // A tree of registered maxima gives W of cycle t in cycle t + 4. A core
  // counts only once its watermark has moved since the capture start or the
  // last EPOCH, which is carried as the top bit of each compare.
  localparam int W_DELAY = 3;

  typedef struct packed {
    logic        ok;
    logic        shown;
    logic [47:0] value;
    logic [5:0]  parity;
  } wm_t;

  function automatic wm_t wm_max(input wm_t a, input wm_t b);
    wm_t m;
    m    = ({a.shown, a.value} >= {b.shown, b.value}) ? a : b;
    m.ok = a.ok && b.ok;
    return m;
  endfunction

  logic [47:0]          wm_last   [NUM_CORES];
  logic [NUM_CORES-1:0] wm_ok;
  logic [NUM_CORES-1:0] wm_moved;
  logic [NUM_CORES-1:0] moved_q [3];
  logic [NUM_CORES-1:0] shown_now;
  wm_t                  tree_in   [NUM_CORES];
  wm_t                  tree_one  [4];
  wm_t                  tree_two  [2];
  wm_t                  tree_top;
  logic [5:0]           wm_last_parity [NUM_CORES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CORES; c++) begin
      wm_last[c]        <= watermark[c];
      wm_last_parity[c] <= watermark_parity[c];
      wm_ok[c]          <= byte_parity48(watermark[c]) == watermark_parity[c];
    end
  end

  always_comb
    for (int c = 0; c < NUM_CORES; c++) wm_moved[c] = watermark[c] != wm_last[c];

  for (genvar k = 0; k < 3; k++) begin : gen_moved
    always_ff @(posedge clk or posedge rst) begin
      if (rst) moved_q[k] <= '0;
      else     moved_q[k] <= wm_moved;
    end
  end

  always_comb
    for (int c = 0; c < NUM_CORES; c++)
      tree_in[c] = '{wm_ok[c], shown_now[c], wm_last[c], wm_last_parity[c]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) tree_one[i] <= wm_max(tree_in[2 * i], tree_in[2 * i + 1]);
    for (int i = 0; i < 2; i++) tree_two[i] <= wm_max(tree_one[2 * i], tree_one[2 * i + 1]);
    tree_top <= wm_max(tree_two[0], tree_two[1]);
  end

  logic w_ok;
  assign w_ok = tree_top.ok && byte_parity48(tree_top.value) == tree_top.parity;

  // ---------------------------------------------------------------- compare stages
  // The match compares run once, from the input stage into the compare
  // register, and are held there in one flip-flop per control copy. The
  // table's syndromes of that same cycle arrive with them, and a compare
  // made while a word was in error is made again from the compare register.
  // The next stage forms each copy's flags and the bound compare into the
  // decision register.
  typedef struct packed {
    logic [NUM_ENTRIES-1:0] qualified;   // kind, core and entry in service
    logic [NUM_ENTRIES-1:0] fires;       // qualified and set to fire
    logic [NUM_ENTRIES-1:0] above_low;
    logic [NUM_ENTRIES-1:0] below_high;
  } partial_t;

  typedef struct packed {
    logic above_bound;
    logic fires_match;
    logic undecided;     // parity failed on a byte that a match reads
    logic filtered;
    logic timebase;      // a TIMEBASE that passed its check
    logic epoch;
    logic keyed;         // ADDRESS, SYNC, GAP or OPEN_GAP
    logic marked;        // the record's parity failed
    logic [NUM_ENTRIES-1:0] hits;
    logic [2:0]             core;
    logic [NUM_RANGES-1:0]  ranges;
  } flags_t;

  typedef struct packed {
    state_t      state;
    logic [3:0]  source;
    logic        insert;        // a TRIGGER record is owed
    logic        undecided;     // a marked TRIGGER for an undecided match is owed
    logic        forwarded;     // a word has been written since the start
    logic        after_timebase;
    logic        noting;        // waiting for W
    logic [1:0]  note_delay;
    logic        recheck;       // the decision register's bound result predates W
    logic        recheck_wait;
    logic        self_arm;      // arm when the pretrigger count runs out
    logic        bound_none;
    logic [47:0] bound;
    logic [31:0] remaining;
    logic        remaining_one; // remaining is 1
    logic        remaining_two; // remaining is 2
    logic        reload;        // remaining takes its count in this cycle
    logic        reload_pretrigger;
    logic        counted;       // a word was counted and is not yet taken off remaining
    logic [23:0] upper;         // timestamp bits 47:24 of the merged stream
    logic        upper_lost;    // the last TIMEBASE failed its payload check, so upper is stale
    logic [23:0] tail_upper;    // the same after the records in the decision and queue registers
    logic [1:0]  line_first;    // one sample at the active level, not yet accepted
    logic [1:0]  line_held;
    logic [NUM_CORES-1:0] shown;
    logic        compare_valid; // the compare register holds a record
    logic        compare_fresh; // its results are checked this cycle
    logic        compare_ok;    // its results passed their check
    logic        replay;        // it is compared again this cycle
    logic        decide_valid;  // the decision register holds a record
    logic        queue_valid;   // so does the queue register behind it
    logic        queue_stale;   // the queued record's bound result predates W
  } ctrl_t;

  // Both lines start as held, so that a line must be seen inactive before
  // it is accepted, whatever its polarity and the synchronizer's reset value.
  function automatic ctrl_t ctrl_reset();
    ctrl_t value;
    value           = '0;
    value.state     = S_IDLE;
    value.line_held = 2'b11;
    return value;
  endfunction

  localparam ctrl_t CTRL_RESET = ctrl_reset();

  ctrl_t  copy_next  [3];
  ctrl_t  copy_voted [3];
  /* verilator lint_off UNUSEDSIGNAL */
  ctrl_t  current;
  /* verilator lint_on UNUSEDSIGNAL */
  assign current   = copy_voted[0];
  assign shown_now = current.shown;

  // compare source, chosen by a plain flip-flop to keep a vote out of the
  // compare path
  logic                  replay;
  logic [63:0]           compare_record;
  logic [63:0]           held_record;
  logic [NUM_RANGES-1:0] held_ranges;
  logic                  held_filtered;
  logic [8:0]            held_bad;
  logic [8:0]            held_parity;
  logic [8:0]            held_recheck;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t              compared;
  /* verilator lint_on UNUSEDSIGNAL */

  assign compare_record = replay ? held_record : head_word[63:0];
  assign compared       = record_t'(compare_record);

  // parity of the record as it enters; a replay keeps the first result
  logic [8:0] head_bad;
  assign head_bad = {^head_word[HEAD_BITS-1:64], byte_parity64(head_word[63:0])} ^ head_parity;

  partial_t partial;
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [10:0] control;
      low     = table_data_q[2 * e][31:0];
      high    = table_data_q[2 * e][63:32];
      control = table_data_q[2 * e + 1][10:0];
      partial.qualified[e]  = ((compared.kind == KIND_ADDRESS && control[8]) || (compared.kind == KIND_SYNC && control[9]))
                           && control[{1'b0, compared.core}]
                           && !table_lost_copy[0][2 * e] && !table_lost_copy[0][2 * e + 1];
      partial.fires[e]      = partial.qualified[e] && control[10];
      partial.above_low[e]  = compared.payload >= low;
      partial.below_high[e] = compared.payload <= high;
    end
  end

  // compare register: the record once, the results per copy
  partial_t              held_partial [3];


  // decision register, and the queue register that lets the compare
  // register move on without waiting for this cycle's decision
  logic [63:0]            decide_record;
  logic [7:0]             decide_parity;
  flags_t                 decide_flags [3];
  logic                   recheck_above [3];
  flags_t                 queue_flags [3];

  /* verilator lint_off UNUSEDSIGNAL */
  record_t held;
  record_t decided;
  /* verilator lint_on UNUSEDSIGNAL */
  assign held    = record_t'(held_record);
  assign decided = record_t'(decide_record);

  // check the payload of a TIMEBASE as the control takes its upper bits
  // An upset of the decision register would otherwise reach all three copies
  // of the upper bits, and the unit's own TIMEBASE would carry them unmarked.
  logic upper_ok;
  assign upper_ok = {^decided.payload[23:16], ^decided.payload[15:8], ^decided.payload[7:0]} == decide_parity[2:0];

  // bound compares: the record moving on, and the record held for a recheck
  // Each key is compared in both forms, as a TIMEBASE and with the upper
  // bits held as state, and the kind picks a result. A key chosen ahead of
  // one compare was mapped to LUTs and put nine levels between the votes
  // and the flags, where a borrow chain puts one.
  logic        held_above;
  logic        decided_above;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] held_own_borrow;
  logic [48:0] held_upper_borrow;
  logic [48:0] decided_own_borrow;
  logic [48:0] decided_upper_borrow;
  /* verilator lint_on UNUSEDSIGNAL */

  // The two records take the bound from the votes of copies 1 and 2, which
  // hold the same value, so that copy 0's voters do not drive all four
  // chains and the datapath besides.
  /* verilator lint_off UNUSEDSIGNAL */
  ctrl_t held_view;
  ctrl_t decided_view;
  /* verilator lint_on UNUSEDSIGNAL */
  assign held_view    = copy_voted[1];
  assign decided_view = copy_voted[2];

  assign held_own_borrow      = {1'b0, held_view.bound} - {1'b0, held.payload[23:0], held.time_low};
  assign held_upper_borrow    = {1'b0, held_view.bound} - {1'b0, held_view.tail_upper, held.time_low};
  assign decided_own_borrow   = {1'b0, decided_view.bound} - {1'b0, decided.payload[23:0], decided.time_low};
  assign decided_upper_borrow = {1'b0, decided_view.bound} - {1'b0, decided_view.upper, decided.time_low};

  assign held_above    = held_view.bound_none || ((held.kind == KIND_TIMEBASE) ? held_own_borrow[48]
                                                                               : held_upper_borrow[48]);
  assign decided_above = decided_view.bound_none || ((decided.kind == KIND_TIMEBASE) ? decided_own_borrow[48]
                                                                                     : decided_upper_borrow[48]);

  // flags shared by the copies
  flags_t held_flags;

  always_comb begin
    held_flags             = '0;
    held_flags.above_bound = held_above;
    held_flags.undecided   = held_bad[7] || held_bad[3:0] != '0;
    held_flags.marked      = held_bad != '0;
  end

  // fields of the record as it entered the compare register
  // Each copy keeps the filter decision, kind, core and ranges in flags of
  // its own, loaded with the record, so an upset of the record bits in the
  // compare register reaches none of them. Such an upset in the cycle that
  // the record moves on is then left to the parity that travels with it.
  typedef struct packed {
    logic                  filtered;
    logic                  timebase;
    logic                  epoch;
    logic                  keyed;
    logic [2:0]            core;
    logic [NUM_RANGES-1:0] ranges;
  } entry_t;

  /* verilator lint_off UNUSEDSIGNAL */
  record_t entering;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t  entering_flags;
  entry_t  held_entry [3];

  assign entering = record_t'(head_word[63:0]);

  always_comb begin
    entering_flags.filtered = head_word[64];
    entering_flags.timebase = entering.kind == KIND_TIMEBASE;
    entering_flags.epoch    = entering.kind == KIND_EPOCH;
    entering_flags.keyed    = entering.kind == KIND_ADDRESS || entering.kind == KIND_SYNC
                           || entering.kind == KIND_GAP || entering.kind == KIND_OPEN_GAP;
    entering_flags.core     = entering.core;
    entering_flags.ranges   = head_word[HEAD_BITS-1:65];
  end

  // ---------------------------------------------------------------- control
  // tests of the two counts that a reload can take
  // They sit in a kept instance, so that synthesis finishes the compares
  // before it meets the votes. Merged into the control, they had the vote
  // of the reload flag at the bottom of a five-level tree.
  logic count_zero;
  logic count_one;
  logic count_two;
  logic count_three;
  logic pretrigger_zero;
  logic pretrigger_one;
  logic pretrigger_two;
  logic pretrigger_three;

  trigger_count_tests count_tests (
    .post_trigger_count (post_trigger_count),
    .pretrigger_count   (pretrigger_count),
    .count_zero         (count_zero),
    .count_one          (count_one),
    .count_two          (count_two),
    .count_three        (count_three),
    .pretrigger_zero    (pretrigger_zero),
    .pretrigger_one     (pretrigger_one),
    .pretrigger_two     (pretrigger_two),
    .pretrigger_three   (pretrigger_three)
  );

  typedef enum logic [1:0] {
    SEND_RECORD,
    SEND_TRIGGER,
    SEND_TIMEBASE,
    SEND_UNDECIDED
  } send_t;

  typedef struct packed {
    ctrl_t      next;
    logic       take;          // the decision register empties this cycle
    logic       move;          // the compare register moves on
    logic       shift;         // the queue register moves to the decision register
    logic       fill_decide;   // the compare register moves to the decision register
    logic       fill_queue;    // the compare register moves to the queue register
    logic       load;          // the compare register loads from the input stage
    logic       send_valid;
    send_t      send;
    logic       write;         // a taken record is written
    logic       fired;
    logic [5:1] firing;        // enabled sources that fired this cycle
    logic [1:0] accepted;
    logic       ignored;
  } step_t;

  // one cycle of the control state
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic step_t advance(input ctrl_t c, input flags_t f, input flags_t m,
                                    input logic recheck_result, input logic table_bad,
                                    input logic select_bad, input logic [NUM_CORES-1:0] moved);
    step_t s;
    ctrl_t n;
    logic  held_back;
    logic  usable;
    logic  armed;
    logic  forwarding;
    logic  starts_count;
    logic  own_timebase;
    logic  fire;
    logic  counts;
    logic  last_one;
    logic  above;
    logic [1:0] active;
    logic  drained;
    logic  filtered;
    logic  matched;

    n = c;
    s = '0;

    // take off the word counted in the last cycle
    // A load of the count is noted as a reload flag and lands here a cycle
    // later, below the decrement. The decision then drives one flag instead
    // of 32 selects, and the load and the decrement run from votes alone.
    // Every load in the cycle of a start takes the pretrigger count, every
    // other load the post-trigger count. The tests for 1 and 2 are held as
    // flags beside the count, so that only the flag for 2 waits for a
    // compare of the count.
    if (c.reload) begin
      n.remaining     = (c.reload_pretrigger ? pretrigger_count : post_trigger_count) - {31'd0, c.counted};
      last_one        = c.reload_pretrigger ? (c.counted ? pretrigger_two : pretrigger_one)
                                            : (c.counted ? count_two : count_one);
      n.remaining_one = last_one;
      n.remaining_two = c.reload_pretrigger ? (c.counted ? pretrigger_three : pretrigger_two)
                                            : (c.counted ? count_three : count_two);
    end else begin
      n.remaining     = c.remaining - {31'd0, c.counted};
      last_one        = c.counted ? c.remaining_two : c.remaining_one;
      n.remaining_one = last_one;
      n.remaining_two = c.counted ? c.remaining == 32'd3 : c.remaining_two;
    end
    n.counted           = 1'b0;
    n.reload            = 1'b0;

    // A reload takes the pretrigger count exactly when it comes from a
    // start, and the flag is read only with a reload, so it follows the
    // start and stays off the decision's path. It is held in IDLE, where only
    // a start reloads, because a plain copy of the start would be one LUT
    // feeding all three copies.
    n.reload_pretrigger = start || (c.reload_pretrigger && c.state[IDLE]);

    // a record that fails its check is never dropped, and fires no match
    filtered = f.filtered && !f.marked;
    matched  = f.fires_match && !f.undecided;
    above    = c.recheck ? recheck_result : f.above_bound;

    // accept a line on two samples at its active level
    // Keep the first sample as a flag formed with the copy's vote. A plain
    // copy of the line is the same function in all three copies, and
    // synthesis merges it into one LUT that feeds every copy.
    active       = {watchdog_line ^ line_polarity[2], error_line ^ line_polarity[1]};
    s.accepted   = active & c.line_first;
    n.line_first = active & ~c.line_first & ~c.line_held;
    n.line_held  = active & (c.line_held | c.line_first);

    // the decision register waits for W and for its recheck
    held_back  = c.noting || c.recheck_wait;
    armed      = c.state[ARMED];
    forwarding = !c.state[IDLE] && !c.state[DONE];
    drained    = all_closed_empty && feed_idle && head_empty && !c.compare_valid && !c.decide_valid
              && !c.queue_valid;
    n.recheck_wait = 1'b0;

    // a line's count starts with the first word above W
    starts_count = c.state[WAITING] && !c.noting && !c.insert && c.decide_valid && !held_back && above;
    own_timebase = forwarding && !c.forwarded && c.decide_valid && !filtered && !f.timebase;

    if (c.insert && !c.after_timebase) begin
      s.send_valid = 1'b1;
      s.send       = SEND_TRIGGER;
      if (send_ready) n.insert = 1'b0;
    end else if (c.undecided && !c.after_timebase) begin
      s.send_valid = 1'b1;
      s.send       = SEND_UNDECIDED;
      if (send_ready) n.undecided = 1'b0;
    end else if (c.decide_valid && !held_back) begin
      if (!forwarding || filtered) begin
        s.take = 1'b1;
      end else if (own_timebase) begin
        s.send_valid = 1'b1;
        s.send       = SEND_TIMEBASE;
        if (send_ready) n.forwarded = 1'b1;
      end else begin
        // a zero count holds at once, before this word
        s.send_valid = !(starts_count && count_zero);
        s.take       = send_ready || (starts_count && count_zero);
        s.write      = s.take && s.send_valid;
      end
    end

    counts = s.write && !c.insert;
    if (s.write) n.forwarded = 1'b1;
    if (s.send == SEND_TIMEBASE && send_ready) counts = 1'b1;

    if (s.take) begin
      if (f.timebase && upper_ok) n.upper = decided.payload[23:0];
      if (f.timebase)             n.upper_lost = !upper_ok;
      if (f.epoch) begin
        n.upper      = 24'd0;
        n.upper_lost = 1'b0;
        n.shown = '0;
      end
      n.after_timebase = f.timebase && !filtered && forwarding;
    end

    // the compare register's results are checked in the cycle after they were made
    usable = c.compare_valid && !c.replay
          && (c.compare_fresh ? !table_bad && !select_bad : c.compare_ok);
    if (c.compare_fresh && !c.replay) begin
      n.compare_fresh = 1'b0;
      n.compare_ok    = !table_bad && !select_bad;
    end
    n.replay = c.compare_valid && !c.replay && c.compare_fresh && (table_bad || select_bad);
    if (c.replay) n.compare_fresh = 1'b1;

    // the compare register moves on when the two registers ahead were not
    // both full, whatever this cycle's decision
    s.move = usable && !(c.decide_valid && c.queue_valid);

    // the compare register loads, written out flat from the votes and the
    // two error flags, because it enables every bit of the compare register
    s.load = !c.replay && (!c.compare_valid || ((c.compare_fresh ? !table_bad && !select_bad : c.compare_ok)
                                                && !(c.decide_valid && c.queue_valid)));
    if (s.move && m.timebase)   n.tail_upper = held.payload[23:0];
    else if (s.move && m.epoch) n.tail_upper = 24'd0;
    if (s.take || !c.decide_valid) begin
      s.shift        = c.queue_valid;
      s.fill_decide  = !c.queue_valid && s.move;
      s.fill_queue   = c.queue_valid && s.move;
      n.decide_valid = c.queue_valid || s.move;
      n.queue_valid  = s.fill_queue;
      n.recheck      = s.shift && c.queue_stale;
      n.recheck_wait = s.shift && c.queue_stale;
      n.queue_stale  = 1'b0;
    end else begin
      s.fill_queue   = s.move;
      n.queue_valid  = c.queue_valid || s.move;
    end
    if (s.load) begin
      n.compare_valid = head_valid;
      n.compare_fresh = 1'b1;
      n.compare_ok    = 1'b0;
    end
    n.shown = n.shown | moved;

    // pretrigger count, then the automatic arm
    if (c.self_arm && c.state[DISARMED] && counts) begin
      n.counted = 1'b1;
      if (last_one) begin
        n.state    = S_ARMED;
        n.self_arm = 1'b0;
      end
    end

    // post-trigger count; the word that passes W is the first one counted
    if (s.take && starts_count) begin
      n.reload    = 1'b1;
      n.counted   = s.write && !count_zero;
      n.state     = (count_zero || (s.write && count_one)) ? S_DONE : S_COUNTING;
    end else if (c.state[COUNTING] && counts) begin
      n.counted = 1'b1;
      if (last_one) n.state = S_DONE;
    end

    // sources
    s.firing[1] = s.accepted[0] && source_enable[1];
    s.firing[2] = s.accepted[1] && source_enable[2];
    s.firing[3] = s.take && matched && source_enable[3];
    s.firing[4] = 1'b0;
    s.firing[5] = host_trigger && source_enable[5];
    fire        = armed && s.firing != '0;
    s.fired     = fire;
    s.ignored   = !armed && s.firing != '0;

    if (armed && s.take && f.undecided && source_enable[3]) n.undecided = 1'b1;

    if (fire) begin
      n.insert = 1'b1;
      n.source = s.firing[1] ? TRIGGER_ERROR_LINE
               : s.firing[2] ? TRIGGER_WATCHDOG_LINE
               : s.firing[3] ? TRIGGER_ADDRESS_MATCH : TRIGGER_HOST;
      if (s.firing[1] || s.firing[2]) begin
        // note W of this cycle when the tree has it
        n.state      = S_WAITING;
        n.noting     = 1'b1;
        n.note_delay = 2'(W_DELAY);
      end else if (!count_enable) begin
        n.state = S_RUNNING;
      end else begin
        n.reload    = 1'b1;
        n.counted   = 1'b0;
        n.state     = count_zero ? S_DONE : S_COUNTING;
      end
    end else if (arm_command && c.state[DISARMED]) begin
      n.state    = S_ARMED;
      n.self_arm = 1'b0;
    end else if (disarm_command && c.state[ARMED]) begin
      n.state = S_DISARMED;
    end else if (disarm_command && c.state[DISARMED]) begin
      n.self_arm = 1'b0;
    end

    // take W, then compare the held decision against it a cycle later
    // The bound loads in every cycle of the wait for a value that passes its
    // check, so that the check stays out of the bound's 48 enables. Nothing
    // decides on the bound while the note waits, and every record that was
    // compared against it meanwhile is compared again.
    if (c.noting) begin
      if (c.note_delay != 2'd0) begin
        n.note_delay = c.note_delay - 2'd1;
      end else begin
        n.bound      = tree_top.value;
        n.bound_none = !tree_top.shown;
        if (w_ok) begin
          n.noting       = 1'b0;
          n.recheck      = n.decide_valid;
          n.queue_stale  = n.queue_valid;
          n.recheck_wait = 1'b1;
        end
      end
    end

    // records released before the condition held are written uncounted
    if (c.state[WAITING] && !c.noting && !starts_count && drained) begin
      if (!count_enable) begin
        n.state = S_RUNNING;
      end else begin
        n.reload    = 1'b1;
        n.counted   = 1'b0;
        n.state     = count_zero ? S_DONE : S_COUNTING;
      end
    end

    if (start) begin
      n.state     = (arm_mode && pretrigger_zero) ? S_ARMED : S_DISARMED;
      n.self_arm  = arm_mode && !pretrigger_zero;
      n.reload    = 1'b1;
      n.counted   = 1'b0;
      n.insert    = 1'b0;
      n.undecided = 1'b0;
      n.noting    = 1'b0;
      n.recheck   = 1'b0;
      n.queue_stale = 1'b0;
      n.forwarded = 1'b0;
      n.shown     = moved;
      n.source    = 4'd0;
      // a command in the cycle of a start follows it
      if (arm_command) begin
        n.state    = S_ARMED;
        n.self_arm = 1'b0;
      end else if (disarm_command) begin
        n.state    = S_DISARMED;
        n.self_arm = 1'b0;
      end
    end

    s.next = n;
    return s;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // control state, each copy stepped from its own vote and its own results
  step_t copy_step [3];
  logic  ctrl_mismatch;
  logic  select_bad_q [3];
  flags_t moving_flags [3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) replay <= 1'b0;
    else     replay <= copy_next[0].replay;
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    always_comb copy_step[k] = advance(copy_voted[k], decide_flags[k], moving_flags[k], recheck_above[k],
                                       table_in_error[k], select_bad_q[k], moved_q[k]);
    assign copy_next[k] = copy_step[k].next;

    // the compare source against this copy's vote
    always_ff @(posedge clk or posedge rst) begin
      if (rst) select_bad_q[k] <= 1'b0;
      else     select_bad_q[k] <= replay != copy_voted[k].replay;
    end

    // this copy's results
    always_comb begin
      moving_flags[k]             = held_flags;
      moving_flags[k].fires_match = (held_partial[k].fires & held_partial[k].above_low
                                     & held_partial[k].below_high) != '0;
      moving_flags[k].hits        = held_partial[k].qualified & held_partial[k].above_low
                                  & held_partial[k].below_high;
      moving_flags[k].filtered    = held_entry[k].filtered;
      moving_flags[k].timebase    = held_entry[k].timebase && held_bad == '0;
      moving_flags[k].epoch       = held_entry[k].epoch && held_bad == '0;
      moving_flags[k].keyed       = held_entry[k].keyed;
      moving_flags[k].core        = held_entry[k].core;
      moving_flags[k].ranges      = held_entry[k].ranges;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        held_partial[k]  <= '0;
        held_entry[k]    <= '0;
        decide_flags[k]  <= '0;
        queue_flags[k]   <= '0;
        recheck_above[k] <= 1'b0;
      end else begin
        if (copy_step[k].load || copy_voted[k].replay) held_partial[k] <= partial;
        if (copy_step[k].load) held_entry[k] <= entering_flags;
        if (copy_step[k].take || !copy_voted[k].decide_valid)
          decide_flags[k] <= copy_voted[k].queue_valid ? queue_flags[k] : moving_flags[k];
        if (!copy_voted[k].queue_valid) queue_flags[k] <= moving_flags[k];
        recheck_above[k] <= decided_above;
      end
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_field #(.WIDTH($bits(ctrl_t)), .RESET_VALUE(CTRL_RESET)) u_ctrl (
    .clk        (clk),
    .rst        (rst),
    .copy_next  (copy_next),
    .copy_voted (copy_voted),
    .value      (),
    .mismatch   (ctrl_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // copy 0 steers the datapath
  /* verilator lint_off UNUSEDSIGNAL */
  step_t step;
  /* verilator lint_on UNUSEDSIGNAL */
  assign step = copy_step[0];

  // record registers
  // Each third of them follows a different copy's step, which splits the
  // load enables and the multiplexer selects into three nets.
  localparam int HELD_BITS   = HEAD_BITS + 9;
  localparam int DECIDE_BITS = 64 + 8;

  logic [HELD_BITS-1:0]   held_word;
  logic [HELD_BITS-1:0]   held_next;
  logic [DECIDE_BITS-1:0] decide_word;
  logic [DECIDE_BITS-1:0] queue_word;
  logic [DECIDE_BITS-1:0] moving_word;

  assign held_next = {head_parity, head_word};
  assign {held_parity, held_ranges, held_filtered, held_record} = held_word;
  assign {decide_parity, decide_record} = decide_word;

  // check the held record again in every cycle that it waits
  // The input stage's result is kept and an upset of the compare register
  // adds to it, so the flags of a record that waited see the upset.
  assign held_recheck = {^{held_ranges, held_filtered}, byte_parity64(held_record)} ^ held_parity;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            held_bad <= '0;
    else if (step.load) held_bad <= head_bad;
    else                held_bad <= held_bad | held_recheck;
  end

  // pass the parity on with the record
  // A record that failed a check is written marked in any case, so it takes
  // the parity of its bits as held, and the words written stay consistent.
  assign moving_word = {held_parity[7:0] ^ ((held_bad != '0) ? held_recheck[7:0] : 8'h00), held_record};

  for (genvar k = 0; k < 3; k++) begin : gen_third
    localparam int HELD_LOW    = k * HELD_BITS / 3;
    localparam int HELD_HIGH   = (k + 1) * HELD_BITS / 3 - 1;
    localparam int DECIDE_LOW  = k * DECIDE_BITS / 3;
    localparam int DECIDE_HIGH = (k + 1) * DECIDE_BITS / 3 - 1;

    always_ff @(posedge clk) begin
      if (copy_step[k].load) held_word[HELD_HIGH:HELD_LOW] <= held_next[HELD_HIGH:HELD_LOW];
      if (copy_step[k].take || !copy_voted[k].decide_valid)
        decide_word[DECIDE_HIGH:DECIDE_LOW] <= copy_voted[k].queue_valid ? queue_word[DECIDE_HIGH:DECIDE_LOW]
                                                                         : moving_word[DECIDE_HIGH:DECIDE_LOW];
      if (!copy_voted[k].queue_valid) queue_word[DECIDE_HIGH:DECIDE_LOW] <= moving_word[DECIDE_HIGH:DECIDE_LOW];
    end
  end

  assign head_ready = step.load;

  // ---------------------------------------------------------------- written words

  // key of the last released ADDRESS, SYNC, GAP or OPEN_GAP, with parity
  // The parity comes with the record, so an upset of the decision register
  // fails the key's check. The key has no reset, because a decode reset
  // keeps it for a TRIGGER ahead of the first record after the reset, and
  // it is zero from configuration.
  logic [26:0] last_key;
  logic [3:0]  last_key_parity;
  logic        last_key_bad;

  initial begin
    last_key        = '0;
    last_key_parity = '0;
  end

  logic [26:0] key_next;
  logic [3:0]  key_parity_next;
  assign key_next        = {decided.core, decided.time_low};
  assign key_parity_next = {decide_parity[7] ^ ^decided.kind ^ decided.mark, decide_parity[6:4]};

  always_ff @(posedge clk) begin
    if ((start && !keep_key) || (step.take && decide_flags[0].epoch)) begin
      last_key        <= '0;
      last_key_parity <= '0;
    end else if (step.take && decide_flags[0].keyed) begin
      last_key        <= key_next;
      last_key_parity <= key_parity_next;
    end
  end

  assign last_key_bad = last_key_parity != {^last_key[26:24], ^last_key[23:16], ^last_key[15:8], ^last_key[7:0]};

  // the four words that can be written, each with its parity
  // The parity is formed on every candidate before the choice, which keeps
  // the parity tree out of the path from the decision to the output stage.
  // A word built from the decision register takes the parity that came with
  // the record, changed only for the bits that it replaces, so that an
  // upset of the register fails the record FIFO's check and marks the word.
  record_t    word_record;
  record_t    word_trigger;
  record_t    word_undecided;
  record_t    word_timebase;
  logic [7:0] record_parity;
  logic [7:0] timebase_parity;

  always_comb begin
    word_record               = decided;
    word_record.mark          = decided.mark || decide_flags[0].marked;
    word_trigger              = '0;
    word_trigger.kind         = KIND_TRIGGER;
    word_trigger.core         = last_key[26:24];
    word_trigger.time_low     = last_key[23:0];
    word_trigger.mark         = last_key_bad;
    word_trigger.payload      = {current.source, 28'd0};
    word_undecided            = word_trigger;
    word_undecided.mark       = 1'b1;
    word_undecided.payload    = {TRIGGER_ADDRESS_MATCH, 1'b1, 27'd0};
    word_timebase             = decided;
    word_timebase.kind        = KIND_TIMEBASE;
    word_timebase.mark        = current.upper_lost;
    word_timebase.payload     = {8'd0, current.upper};

    record_parity      = decide_parity;
    record_parity[7]   = decide_parity[7] ^ (decide_flags[0].marked && !decided.mark);
    timebase_parity    = {decide_parity[7] ^ ^decided.kind ^ decided.mark ^ ^KIND_TIMEBASE ^ current.upper_lost,
                          decide_parity[6:4],
                          byte_parity32({8'd0, current.upper})};
  end

  // choose the word from the votes alone
  // The choice leaves out every test that only decides whether a word is
  // sent, which takes the decision off the path into the output stage. It
  // equals the step's choice in every cycle with send_valid set.
  logic choose_inserted;
  logic choose_timebase;
  assign choose_inserted = (current.insert || current.undecided) && !current.after_timebase;
  assign choose_timebase = !current.forwarded && !decide_flags[0].timebase;

  always_comb begin
    if (choose_inserted && current.insert) begin
      send_record = word_trigger;
      send_parity = byte_parity64(word_trigger);
    end else if (choose_inserted) begin
      send_record = word_undecided;
      send_parity = byte_parity64(word_undecided);
    end else if (choose_timebase) begin
      send_record = word_timebase;
      send_parity = timebase_parity;
    end else begin
      send_record = word_record;
      send_parity = record_parity;
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (!rst && step.send_valid
        && step.send != (!choose_inserted ? (choose_timebase ? SEND_TIMEBASE : SEND_RECORD)
                                          : (current.insert ? SEND_TRIGGER : SEND_UNDECIDED)))
      $error("trigger_filter: written word chosen apart from the step's choice");

  always @(posedge clk)
    if (!rst && (current.remaining_one != (current.remaining == 32'd1)
                 || current.remaining_two != (current.remaining == 32'd2)))
      $error("trigger_filter: count flags %0d%0d apart from the count %0d", current.remaining_two,
             current.remaining_one, current.remaining);
  /* verilator lint_on SYNCASYNCNET */
`endif

  assign send_valid = step.send_valid;

  // ---------------------------------------------------------------- status
  logic [5:1] fired_q;
  logic       counts_mismatch;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)             fired_q <= '0;
    else if (start)      fired_q <= '0;
    else if (step.fired) fired_q <= step.firing;
  end

  assign capturing      = !current.state[DONE];

  // report DONE once every word written before it has left the output stage
  // The flag is registered because it crosses to sdram_clk. One register is
  // enough, since the capture unit holds only after 16 idle cycles of the
  // request and an upset here lasts a single cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) capture_done <= 1'b0;
    else     capture_done <= current.state[DONE] && !current.insert && send_empty;
  end

  // status code
  always_comb begin
    trigger_state = 3'd0;
    for (int i = 1; i <= DONE; i++) if (current.state[i]) trigger_state = 3'(i);
    if (current.state[RUNNING]) trigger_state = 3'd4;
  end
  assign trigger_source = current.source;
  assign fired_sources  = fired_q;
  assign post_remaining = !current.reload ? current.remaining
                        : current.reload_pretrigger ? pretrigger_count : post_trigger_count;
  assign wait_key       = current.bound;
  assign vote_mismatch  = ctrl_mismatch | table_mismatch | counts_mismatch | |stage_mismatch;

  // ---------------------------------------------------------------- event counters
  // Each control copy counts from its own decision, noted in its own
  // registers behind the decision, so that an upset between the decision and
  // the counters is outvoted like one of the control state.
  localparam int EVENTS       = 5 + NUM_ENTRIES + NUM_CORES + NUM_RANGES;
  localparam int HIT_EVENT    = 4;
  localparam int DROP_EVENT   = HIT_EVENT + NUM_ENTRIES;
  localparam int RANGE_EVENT  = DROP_EVENT + NUM_CORES;
  localparam int REPAIR_EVENT = RANGE_EVENT + NUM_RANGES;

  logic [EVENTS-1:0] copy_events [3];
  logic [31:0]       counts [EVENTS + 2];

  for (genvar k = 0; k < 3; k++) begin : gen_events
    logic       retired;
    logic       retired_unforwarded;
    /* verilator lint_off UNUSEDSIGNAL */
    flags_t     retired_flags;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0] sourced;
    logic       dropping;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        retired <= 1'b0;
        sourced <= '0;
      end else begin
        retired <= copy_step[k].take;
        sourced <= {copy_step[k].accepted, copy_step[k].ignored};
      end
    end

    always_ff @(posedge clk) begin
      retired_unforwarded <= copy_voted[k].state[IDLE] || copy_voted[k].state[DONE];
      retired_flags       <= decide_flags[k];
    end

    assign dropping = retired && retired_flags.filtered && !retired_flags.marked && !retired_unforwarded;

    always_comb begin
      copy_events[k]    = '0;
      copy_events[k][0] = sourced[0];
      copy_events[k][1] = sourced[1];
      copy_events[k][2] = sourced[2];
      copy_events[k][3] = retired && retired_unforwarded;
      for (int e = 0; e < NUM_ENTRIES; e++) copy_events[k][HIT_EVENT + e] = retired && retired_flags.hits[e];
      for (int c = 0; c < NUM_CORES; c++)
        copy_events[k][DROP_EVENT + c] = dropping && retired_flags.core == 3'(c);
      for (int r = 0; r < NUM_RANGES; r++)
        copy_events[k][RANGE_EVENT + r] = dropping && retired_flags.ranges[r];
      copy_events[k][REPAIR_EVENT] = table_corrected[k];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  trigger_counters #(.EVENTS(EVENTS)) counters (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear_counts),
    .event_pulse   (copy_events),
    .read          (count_read),
    .read_index    (count_index),
    .read_ack      (count_ack),
    .read_count    (count_data),
    .count         (counts),
    .corrected     (),
    .uncorrectable (count_uncorrectable),
    .mismatch      (counts_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign ignored_count             = counts[0];
  assign error_line_count          = counts[1];
  assign watchdog_line_count       = counts[2];
  assign not_forwarded_count       = counts[3];
  assign table_corrected_count     = counts[REPAIR_EVENT];
  assign count_corrected_count     = counts[EVENTS];
  assign count_uncorrectable_count = counts[EVENTS + 1];

  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : gen_hit
    assign match_hit_count[e] = counts[HIT_EVENT + e];
  end

  for (genvar c = 0; c < NUM_CORES; c++) begin : gen_core_drop
    assign core_drop_count[c] = counts[DROP_EVENT + c];
  end

  for (genvar r = 0; r < NUM_RANGES; r++) begin : gen_range_drop
    assign range_drop_count[r] = counts[RANGE_EVENT + r];
  end

endmodule
