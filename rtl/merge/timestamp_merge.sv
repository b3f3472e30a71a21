// Timestamp merge of the eight reorder banks
module timestamp_merge
  import eltanin_pkg::*;
  import merge_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // bank output queues
  input  logic [7:0]       head_valid,
  input  logic [7:0][63:0] head_record,
  input  logic [7:0][7:0]  head_parity,
  input  logic [7:0][1:0]  head_status,
  input  logic [7:0]       next_valid,
  input  logic [7:0][63:0] next_record,
  input  logic [7:0][7:0]  next_parity,
  input  logic [7:0][1:0]  next_status,
  input  logic [7:0]       after_valid,
  input  logic [7:0][63:0] after_record,
  input  logic [7:0][7:0]  after_parity,
  input  logic [7:0][1:0]  after_status,
  output logic [7:0]       pop,
  input  logic [7:0][47:0] wm_out,
  input  logic [7:0][5:0]  wm_out_parity,
  input  logic [7:0]       empty,

  // merged stream
  output logic             out_valid,
  output logic [63:0]      out_record,
  output logic [7:0]       out_parity,
  input  logic             out_ready,

  // configuration
  input  logic [7:0]       core_enable,
  input  logic [15:0]      join_timeout,
  input  logic [15:0]      stall_limit,
  input  logic             capture_start,
  input  logic             clock_loss,

  // status
  output logic [50:0]      release_key,
  output logic [7:0][1:0]  stream_state,
  output logic [7:0][15:0] discard_count,
  output logic [15:0]      reload_count,
  output logic [15:0]      vote_mismatch_count,
  output logic [15:0]      epoch_count,
  output logic             idle
);

  // release loop copies
  loop_t      loop_q    [3];
  loop_t      loop_next [3];
  loop_t      loop_vote [3];
  matrix_t    matrix_q    [3];
  matrix_t    matrix_next [3];
  matrix_t    matrix_vote [3];
  compare_t   comparison;
  logic [2:0] loop_mismatch;
  logic [2:0] matrix_mismatch;
  logic [2:0] epoch_now;
  logic [2:0] reread;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] record_time [3];
  logic [47:0] stall_time  [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic       output_empty;
  logic [2:0] room;
  logic [2:0] push;

  logic [7:0][47:0] watermark_last;
  logic [7:0][47:0] watermark_compared;
  logic [7:0][5:0]  watermark_parity_last;
  logic [7:0][5:0]  watermark_parity_compared;

  // An OPEN_GAP(STALL) leaves two cycles after its watermark was compared,
  // so it takes the watermark of that cycle and not a newer one.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      watermark_last            <= '0;
      watermark_compared        <= '0;
      watermark_parity_last     <= '0;
      watermark_parity_compared <= '0;
    end else begin
      watermark_last            <= wm_out;
      watermark_compared        <= watermark_last;
      watermark_parity_last     <= wm_out_parity;
      watermark_parity_compared <= watermark_parity_last;
    end
  end

  // Check every head again as the bank presents it now. Its bound was formed
  // two cycles earlier, so an upset since then would otherwise be released
  // or popped. Each copy picks the result by its own choice, which keeps the
  // check off the path from the voted choice.
  logic [7:0] head_failed;

  always_comb
    for (int j = 0; j < STREAMS; j++)
      head_failed[j] = head_status[j] != ECC_UNCORRECTABLE && !steering_sound(head_record[j], head_parity[j]);

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    merge_control control (
      .current       (loop_vote[k]),
      .matrix        (matrix_vote[k]),
      .room          (room[k]),
      .quiet         (output_empty),
      .empty         (empty),
      .capture_start (capture_start),
      .clock_loss    (clock_loss),
      .enable        (core_enable),
      .join_timeout  (join_timeout),
      .head_record   (head_record),
      .head_status   (head_status),
      .head_failed   (head_failed),
      .watermark     (watermark_compared),
      .next          (loop_next[k]),
      .epoch_now     (epoch_now[k]),
      .reread        (reread[k]),
      .record_time   (record_time[k]),
      .stall_time    (stall_time[k])
    );

    tmr_reg #(.WIDTH($bits(loop_t)), .RESET_VALUE(LOOP_RESET), .REPORT_MISMATCH(k == 0)) loop (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (loop_q[(k + 1) % 3]),
      .copy_b   (loop_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (loop_next[k]),
      .q        (loop_q[k]),
      .voted    (loop_vote[k]),
      .mismatch (loop_mismatch[k])
    );

    // Every copy finishes the shared compares with a last logic level of its
    // own and registers them, so that an upset in a result is voted out and
    // no LUT feeds the flip-flops of two copies.
    merge_result result (
      .compare (comparison),
      .popped  (loop_vote[k].choice.pop),
      .matrix  (matrix_next[k])
    );

    tmr_reg #(.WIDTH($bits(matrix_t)), .REPORT_MISMATCH(k == 0)) compare (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (matrix_q[(k + 1) % 3]),
      .copy_b   (matrix_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (matrix_next[k]),
      .q        (matrix_q[k]),
      .voted    (matrix_vote[k]),
      .mismatch (matrix_mismatch[k])
    );

    assign push[k] = epoch_now[k] || (loop_vote[k].releasing && !reread[k]);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  loop_t steer;
  /* verilator lint_on UNUSEDSIGNAL */
  assign steer = loop_vote[0];

  status_t    status_q    [3];
  status_t    status_next [3];
  status_t    status_vote [3];
  logic [2:0] status_mismatch;
  logic       mismatch;

  // stall timers
  stall_t      stall_q    [3];
  stall_t      stall_next [3];
  stall_t      stall_vote [3];
  logic [2:0]  stall_mismatch;
  logic [7:0]  watermark_moved;
  always_comb begin
    for (int j = 0; j < STREAMS; j++) watermark_moved[j] = wm_out[j] != watermark_last[j];
  end

  for (genvar k = 0; k < 3; k++) begin : gen_stall_copy
    merge_stall control (
      .current         (stall_vote[k]),
      .mode            (loop_vote[k].mode),
      .state           (loop_vote[k].state),
      .watermark_moved (watermark_moved),
      .stall_limit     (stall_limit),
      .next            (stall_next[k])
    );

    tmr_reg #(.WIDTH($bits(stall_t)), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (stall_q[(k + 1) % 3]),
      .copy_b   (stall_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (stall_next[k]),
      .q        (stall_q[k]),
      .voted    (stall_vote[k]),
      .mismatch (stall_mismatch[k])
    );
  end

  // bounds of every stream from the bank slots as they stand
  bound_t [2:0]       bound [8];
  logic [7:0][2:0]    below, equal;
  upper_code_t        code [8];
  logic [7:0][1:0]    reload_slot;
  logic [7:0]         reload;

  // Spread the streams over the voters of the three loop copies, which hold
  // the same value, so that no voter drives the bounds of every stream.
  for (genvar j = 0; j < STREAMS; j++) begin : gen_stream
    localparam int K = j % 3;

    merge_bound #(.INDEX(j)) stream (
      .head_valid         (head_valid[j]),
      .head_record        (head_record[j]),
      .head_parity        (head_parity[j]),
      .head_status        (head_status[j]),
      .next_valid         (next_valid[j]),
      .next_record        (next_record[j]),
      .next_parity        (next_parity[j]),
      .next_status        (next_status[j]),
      .after_valid        (after_valid[j]),
      .after_record       (after_record[j]),
      .after_parity       (after_parity[j]),
      .after_status       (after_status[j]),
      .watermark          (wm_out[j]),
      .watermark_parity   (wm_out_parity[j]),
      .empty              (empty[j]),
      .mode               (loop_vote[K].mode),
      .state              (loop_vote[K].state[j]),
      .closed_by          (loop_vote[K].closed_by[j]),
      .stalled            (stall_vote[K].stalled[j]),
      .upper              (loop_vote[K].upper[j]),
      .release_key        (loop_vote[K].release_key),
      .release_upper_next (loop_vote[K].upper_past),
      .bound              (bound[j]),
      .below              (below[j]),
      .equal              (equal[j]),
      .flags              (comparison.flags[j]),
      .probe              (comparison.probe[j]),
      .probe_below        (comparison.probe_below[j]),
      .code               (code[j]),
      .reload             (reload_slot[j])
    );

    // a head that fails its check, counted as the bank will present it
    assign reload[j] = steer.choice.pop[j] ? reload_slot[j][1] : reload_slot[j][0];
  end

  // comparison matrix, one instance for each pair of streams
  for (genvar a = 0; a < STREAMS; a++) begin : gen_row
    for (genvar b = a + 1; b < STREAMS; b++) begin : gen_pair
      localparam int P = pair_index(a, b);

      merge_pair pair (
        .a             (bound[a]),
        .b             (bound[b]),
        .a_below       (below[a]),
        .a_equal       (equal[a]),
        .b_below       (below[b]),
        .b_equal       (equal[b]),
        .a_code        (code[a]),
        .b_code        (code[b]),
        .popped_b      (loop_vote[b % 3].choice.pop[b]),
        .first_now     (comparison.first_now[P]),
        .second_now    (comparison.second_now[P]),
        .first_a_next  (comparison.first_a_next[P]),
        .second_a_next (comparison.second_a_next[P]),
        .first_b_next  (comparison.first_b_next[P]),
        .second_b_next (comparison.second_b_next[P])
      );
    end
  end

  // the bank pops follow the choice register
  assign pop = reread[0] ? '0 : steer.choice.pop;

`ifndef SYNTHESIS
  // Every bound behind a head takes the head's upper bits. Check that the
  // order results of a TIMEBASE bound whose own upper bits differ are never
  // read: when such a bound is the one a stream will present, copy 0 either
  // releases nothing or has a chore to choose ahead of any release.
  /* verilator lint_off SYNCASYNCNET */
  logic [7:0][2:1] upper_differs;
  logic [7:0]      popped_last;

  always @(posedge clk) begin
    popped_last <= rst ? '0 : steer.choice.pop;
    for (int j = 0; j < STREAMS; j++) begin
      upper_differs[j][1] <= !rst && next_valid[j] && bound[j][1].hold == HOLD_KEY &&
                             next_record[j][63:60] == KIND_TIMEBASE &&
                             next_record[j][23:0] != bound[j][1].key[50:27];
      upper_differs[j][2] <= !rst && after_valid[j] && bound[j][2].hold == HOLD_KEY &&
                             after_record[j][63:60] == KIND_TIMEBASE &&
                             after_record[j][23:0] != (code[j].jump ? next_record[j][23:0] : bound[j][2].key[50:27]);
    end
  end

  always @(posedge clk) begin
    if (!rst && gen_copy[0].control.running && !(|gen_copy[0].control.chore_pick)) begin
      for (int j = 0; j < STREAMS; j++) begin
        int offset;
        offset = int'(popped_last[j]) + int'(steer.choice.pop[j]);
        if (offset > 0 && upper_differs[j][offset])
          $error("timestamp_merge: stream %0d's TIMEBASE bound %0d behind the head can steer a release", j, offset);
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // range start of each core's last released OPEN_GAP
  logic [7:0][31:0] range_start;
  logic [7:0][3:0]  range_parity;

  // record of the choice
  logic [2:0]  core;
  logic [63:0] head;
  logic [7:0]  head_byte_parity;
  logic        head_bad;
  logic [3:0]  head_kind;
  logic [23:0] time_value;
  logic [2:0]  time_parity;
  logic [23:0] upper_value;
  logic [2:0]  upper_parity;
  logic [31:0] range;
  logic [3:0]  range_check;
  logic        range_bad;
  logic        releasing;
  logic        closing;
  entry_t      entry;

  // Pick the chosen head by an AND-OR on the one-hot choice, with its flags
  // decoded in every stream first, which keeps the core encoder and a
  // multiplexer off the path from the voted choice.
  logic [7:0] stream_bad;
  logic [7:0] range_failed;

  always_comb begin
    core             = '0;
    head             = '0;
    head_byte_parity = '0;
    head_bad         = 1'b0;
    range            = '0;
    range_check      = '0;
    range_bad        = 1'b0;
    for (int j = 0; j < STREAMS; j++) begin
      stream_bad[j]   = head_status[j] == ECC_UNCORRECTABLE;
      range_failed[j] = byte_parity32(range_start[j]) != range_parity[j];
      if (steer.choice.stream[j]) core |= 3'(j);
      head             |= head_record[j] & {64{steer.choice.stream[j]}};
      head_byte_parity |= head_parity[j] & {8{steer.choice.stream[j]}};
      head_bad         |= stream_bad[j] && steer.choice.stream[j];
      range            |= range_start[j] & {32{steer.choice.stream[j]}};
      range_check      |= range_parity[j] & {4{steer.choice.stream[j]}};
      range_bad        |= range_failed[j] && steer.choice.stream[j];
    end
  end

  assign head_kind        = head[63:60];
  assign releasing        = steer.releasing && !reread[0];

  // Take the timestamp of the released record from control copy 0, which
  // picks it for its release key by the vote that steers this record. The
  // parity still comes from the watermark or head that gave the time.
  always_comb begin
    if (steer.choice.raised || steer.choice.action == ACT_BAD) begin
      {upper_value, time_value} = steer.release_key[50:3];
      time_parity               = byte_parity24(time_value);
    end else if (steer.choice.action == ACT_STALL) begin
      {upper_value, time_value} = stall_time[0];
      time_parity               = watermark_parity_compared[core][2:0];
    end else begin
      {upper_value, time_value} = record_time[0];
      time_parity               = head_byte_parity[6:4];
    end
    upper_parity = byte_parity24(upper_value);
  end

  always_comb begin
    entry.epoch        = 1'b0;
    entry.upper        = upper_value;
    entry.upper_parity = upper_parity;
    closing            = 1'b0;
    unique case (steer.choice.action)
      ACT_GAP: begin
        if (head_kind == KIND_GAP) begin
          entry.record = {KIND_GAP, core, head[56] || range_bad, time_value, range};
          entry.parity = {^{KIND_GAP, core, head[56] || range_bad}, time_parity, range_check};
        end else begin
          closing      = 1'b1;
          entry.record = {head[63:57], head[56] || head_bad, time_value, head[31:0]};
          entry.parity = {head_byte_parity[7] ^ (head_bad && !head[56]), time_parity, head_byte_parity[3:0]};
        end
      end
      ACT_REJOIN: begin
        entry.record = {KIND_GAP, core, range_bad, time_value, range};
        entry.parity = {^{KIND_GAP, core, range_bad}, time_parity, range_check};
      end
      ACT_STALL: begin
        closing      = 1'b1;
        entry.record = {KIND_OPEN_GAP, core, 1'b0, time_value, CAUSE_STALL, 28'd0};
        entry.parity = {^{KIND_OPEN_GAP, core}, time_parity, ^CAUSE_STALL, 3'b000};
      end
      ACT_BAD: begin
        closing      = 1'b1;
        entry.record = {KIND_OPEN_GAP, core, 1'b1, time_value, CAUSE_BANK_UNCORRECTABLE, 28'd0};
        entry.parity = {!(^{KIND_OPEN_GAP, core}), time_parity, ^CAUSE_BANK_UNCORRECTABLE, 3'b000};
      end
      default: begin
        entry.record = {head[63:57], head[56] || head_bad, head[55:0]};
        entry.parity = {head_byte_parity[7] ^ (head_bad && !head[56]), head_byte_parity[6:0]};
      end
    endcase

    // an EPOCH goes out alone
    if (epoch_now[0]) begin
      entry.epoch  = 1'b1;
      entry.record = {KIND_EPOCH, 3'd0, 1'b0, 24'd0, 16'd0, status_vote[0].epoch_next};
      entry.parity = byte_parity64(entry.record);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      range_start  <= '0;
      range_parity <= '0;
    end else if (capture_start) begin
      range_start  <= '0;
      range_parity <= '0;
    end else if (releasing && closing) begin
      range_start[core]  <= {upper_value[7:0], time_value};
      range_parity[core] <= {upper_parity[0], time_parity};
    end
  end

  // output queue and register
  logic output_mismatch;

  merge_output output_stage (
    .clk           (clk),
    .rst           (rst),
    .push          (push),
    .entry         (entry),
    .capture_start (capture_start),
    .room          (room),
    .empty         (output_empty),
    .mismatch      (output_mismatch),
    .out_valid     (out_valid),
    .out_record    (out_record),
    .out_parity    (out_parity),
    .out_ready     (out_ready)
  );

  assign idle = output_empty && !releasing;

  // status counters
  // Register the joined mismatch flags once, so that the copies' counters
  // take a flip-flop and not a shared LUT. The count lags by a cycle, and
  // so does the reload count, whose flag each copy registers itself.
  logic mismatch_flag;

  assign mismatch = |{loop_mismatch, matrix_mismatch, stall_mismatch, status_mismatch, output_mismatch};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) mismatch_flag <= 1'b0;
    else     mismatch_flag <= mismatch;
  end

  for (genvar k = 0; k < 3; k++) begin : gen_status_copy
    merge_status control (
      .current       (status_vote[k]),
      .choice        (loop_vote[k].choice),
      .epoch_now     (epoch_now[k]),
      .reread        (reread[k]),
      .reload        (|reload || reread[k]),
      .mismatch      (mismatch_flag),
      .capture_start (capture_start),
      .next          (status_next[k])
    );

    tmr_reg #(.WIDTH($bits(status_t)), .RESET_VALUE(STATUS_RESET), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (status_q[(k + 1) % 3]),
      .copy_b   (status_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (status_next[k]),
      .q        (status_q[k]),
      .voted    (status_vote[k]),
      .mismatch (status_mismatch[k])
    );
  end

  // status
  assign release_key         = steer.release_key;
  assign stream_state        = steer.state;
  assign discard_count       = status_vote[0].discard;
  assign reload_count        = status_vote[0].reload;
  assign vote_mismatch_count = status_vote[0].mismatch;
  assign epoch_count         = status_vote[0].epoch_next - 16'd1;

endmodule
