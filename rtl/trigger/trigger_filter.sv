// Trigger and record filter
module trigger_filter
  import eltanin_pkg::*;
#(
  parameter int NUM_RANGES = 2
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
  input  logic        all_closed_empty,
  input  logic        feed_idle,           // no record held between the banks and in_valid

  // sources, synchronized to clk
  input  logic        error_line,
  input  logic        watchdog_line,
  input  logic        host_trigger,

  // configuration
  input  logic        arm,                 // pulse: start a new capture
  input  logic        count_enable,        // 0 leaves the capture running after a trigger
  input  logic [31:0] post_trigger_count,
  input  logic [2:0]  source_enable,       // {host, watchdog, error}
  input  logic [7:0]  filter_core_mask,    // 1 drops that core's ADDRESS and SYNC records
  input  logic [1:0]  filter_kind_mask,    // {SYNC, ADDRESS}
  input  logic [31:0] filter_low  [NUM_RANGES],
  input  logic [31:0] filter_high [NUM_RANGES],
  input  logic [NUM_RANGES-1:0] filter_range_enable,

  // status
  output logic        capturing,
  output logic        capture_done,
  output logic [3:0]  trigger_source,
  output logic [31:0] dropped_count,
  output logic        vote_mismatch
);

  typedef enum logic [2:0] {
    T_ARMED,
    T_SCAN,       // taking the largest watermark, one core a cycle
    T_WAIT_KEY,   // TRIGGER written, count not started yet
    T_POST,
    T_RUNNING,    // triggered, no count
    T_DONE
  } state_t;

  typedef struct packed {
    state_t      state;
    logic [3:0]  source;
    logic        insert;        // a TRIGGER record is owed
    logic        forwarded;     // a word has been written since arming
    logic [3:0]  scan_index;
    logic [47:0] scanned;       // watermark taken in the last scan cycle
    logic [47:0] bound;
    logic [31:0] remaining;
    logic        error_seen;
    logic        watchdog_seen;
    logic [23:0] upper;         // timestamp bits 47:24 of the merged stream
    logic [31:0] dropped;
  } ctrl_t;

  // filter on ADDRESS and SYNC only
  // The decision is taken as a record enters the input stage and travels
  // with it as a ninth byte, which keeps the range compares out of the
  // handshake at the stage's output.
  /* verilator lint_off UNUSEDSIGNAL */
  record_t arriving;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    arriving_in_range;
  logic    arriving_filtered;

  assign arriving = record_t'(in_record);

  always_comb begin
    arriving_in_range = 1'b0;
    for (int i = 0; i < NUM_RANGES; i++)
      if (filter_range_enable[i] && arriving.payload >= filter_low[i] && arriving.payload <= filter_high[i])
        arriving_in_range = 1'b1;
  end

  assign arriving_filtered = (arriving.kind == KIND_ADDRESS || arriving.kind == KIND_SYNC)
                          && ((arriving.kind == KIND_ADDRESS && filter_kind_mask[0])
                              || (arriving.kind == KIND_SYNC && filter_kind_mask[1])
                              || filter_core_mask[arriving.core] || arriving_in_range);

  // input and output stages
  // Both ports are registered on valid and ready, which keeps the filter's
  // range compare out of the merge's release decision and the record FIFO's
  // flags out of this unit's next state.
  logic        head_valid;
  logic [64:0] head_word;
  logic [8:0]  head_parity;
  logic        head_ready;
  logic        head_empty;
  logic        send_valid;
  record_t     send_record;
  logic        send_ready;
  logic        send_empty;
  logic [1:0]  stage_mismatch;

  skid_buffer #(.WIDTH(65)) input_stage (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_data    ({arriving_filtered, in_record}),
    .in_parity  ({arriving_filtered, in_parity}),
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
    .in_parity  (byte_parity64(send_record)),
    .in_ready   (send_ready),
    .out_valid  (out_valid),
    .out_data   (out_record),
    .out_parity (out_parity),
    .out_ready  (out_ready),
    .empty      (send_empty),
    .mismatch   (stage_mismatch[1])
  );

  record_t incoming;
  logic    filtered;
  assign incoming = record_t'(head_word[63:0]);
  assign filtered = head_word[64];

  // a record whose parity check fails is passed on marked
  record_t checked;
  always_comb begin
    checked = incoming;
    if (byte_parity64(head_word[63:0]) != head_parity[7:0] || head_parity[8] != filtered) checked.mark = 1'b1;
  end

  logic        count_zero;
  logic        count_one;
  logic [31:0] count_less_one;
  assign count_zero     = post_trigger_count == 32'd0;
  assign count_one      = post_trigger_count == 32'd1;
  assign count_less_one = post_trigger_count - 32'd1;

  // The line rule waits for the records already released to pass this
  // unit's input, so that none of them is counted.
  logic drained;
  assign drained = all_closed_empty && feed_idle && head_empty;

  typedef enum logic [1:0] {
    SEND_RECORD,
    SEND_TRIGGER,
    SEND_TIMEBASE
  } send_t;

  typedef struct packed {
    ctrl_t next;
    logic  head_ready;
    logic  send_valid;
    send_t send;
    logic  take;
  } step_t;

  // one cycle of the control state
  function automatic step_t advance(input ctrl_t c);
    step_t       s;
    ctrl_t       n;
    logic        above_bound;
    logic        error_rise;
    logic        watchdog_rise;
    logic        fire;
    logic        starts_count;
    logic        write;

    // compare both candidates for the upper bits and pick one after
    above_bound   = (incoming.kind == KIND_TIMEBASE)
                  ? {incoming.payload[23:0], incoming.time_low} > c.bound
                  : {c.upper, incoming.time_low} > c.bound;
    error_rise    = error_line && !c.error_seen && source_enable[0];
    watchdog_rise = watchdog_line && !c.watchdog_seen && source_enable[1];
    fire          = c.state == T_ARMED && ((host_trigger && source_enable[2]) || error_rise || watchdog_rise);

    n               = c;
    n.error_seen    = error_line;
    n.watchdog_seen = watchdog_line;
    n.scanned       = watermark[c.scan_index[2:0]];
    s.send_valid    = 1'b0;
    s.send          = SEND_RECORD;
    s.head_ready    = 1'b0;
    s.take          = 1'b0;
    write           = 1'b0;
    starts_count    = c.state == T_WAIT_KEY && count_enable && c.source != TRIGGER_HOST
                      && head_valid && above_bound;

    if (c.insert) begin
      // the owed TRIGGER goes ahead of the next merged record
      s.send_valid = 1'b1;
      s.send       = SEND_TRIGGER;
      if (send_ready) n.insert = 1'b0;
    end else if (c.state == T_DONE || c.state == T_SCAN) begin
      // held: keep the merge draining; scanning: wait
      s.head_ready = (c.state == T_DONE);
      s.take       = head_valid && s.head_ready;
    end else if (head_valid && !filtered && !c.forwarded && incoming.kind != KIND_TIMEBASE) begin
      s.send_valid = 1'b1;
      s.send       = SEND_TIMEBASE;
      if (send_ready) n.forwarded = 1'b1;
    end else begin
      // a zero count holds at once, before this word
      s.send_valid = head_valid && !filtered && !(starts_count && count_zero);
      s.head_ready = send_ready || filtered;
      s.take       = head_valid && s.head_ready;
      write        = s.take && !filtered && !(starts_count && count_zero);
    end

    if (s.take) begin
      if (incoming.kind == KIND_TIMEBASE) n.upper = incoming.payload[23:0];
      if (incoming.kind == KIND_EPOCH)    n.upper = 24'd0;
      if (filtered || c.state == T_DONE)  n.dropped = c.dropped + 32'd1;
    end
    if (write) n.forwarded = 1'b1;

    // the word that passes the bound is the first one counted
    // The end of the count is judged on the value before the decrement, to
    // keep the subtractor out of the state's path.
    if (s.take && starts_count) begin
      n.remaining = (write && !count_zero) ? count_less_one : post_trigger_count;
      n.state     = (count_zero || (write && count_one)) ? T_DONE : T_POST;
    end else if (write && c.state == T_POST) begin
      n.remaining = c.remaining - 32'd1;
      if (c.remaining == 32'd1) n.state = T_DONE;
    end

    case (c.state)
      T_ARMED: begin
        if (fire) begin
          n.state      = T_SCAN;
          n.source     = (host_trigger && source_enable[2]) ? TRIGGER_HOST
                       : error_rise ? TRIGGER_ERROR_LINE : TRIGGER_WATCHDOG_LINE;
          n.insert     = 1'b1;
          n.scan_index = 4'd0;
          n.bound      = 48'd0;
        end
      end
      // compare the watermark taken in the last cycle
      T_SCAN: begin
        n.scan_index = c.scan_index + 4'd1;
        if (c.scan_index != 4'd0 && c.scanned > c.bound) n.bound = c.scanned;
        if (c.scan_index == 4'(NUM_CORES)) n.state = T_WAIT_KEY;
      end
      // records emitted before a line rose stay in the banks until the
      // stream passes the largest watermark, or every stream is closed and
      // drained; a host command counts at once
      T_WAIT_KEY: begin
        if (!count_enable) begin
          n.state = T_RUNNING;
        end else if ((c.source == TRIGGER_HOST || drained) && !starts_count) begin
          n.remaining = post_trigger_count;
          n.state     = count_zero ? T_DONE : T_POST;
        end
      end
      default: ;
    endcase

    if (arm) begin
      n.state     = T_ARMED;
      n.insert    = 1'b0;
      n.forwarded = 1'b0;
      n.remaining = 32'd0;
      n.dropped   = 32'd0;
    end

    s.next = n;
    return s;
  endfunction

  // control state, each copy stepped from its own vote
  ctrl_t      copy_next  [3];
  ctrl_t      copy_voted [3];
  logic       ctrl_mismatch;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t      copy_step  [3];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    always_comb copy_step[k] = advance(copy_voted[k]);
    assign copy_next[k] = copy_step[k].next;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_field #(.WIDTH($bits(ctrl_t)), .RESET_VALUE('0)) u_ctrl (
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
  ctrl_t current;
  step_t step;
  /* verilator lint_on UNUSEDSIGNAL */
  assign current = copy_voted[0];
  assign step    = copy_step[0];

  // key of the last released record other than a TIMEBASE
  record_t last_record;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) last_record <= '0;
    else if (step.take && incoming.kind != KIND_TIMEBASE) last_record <= checked;
  end

  // the capture opens with a TIMEBASE when the merge's own one was not first
  always_comb begin
    send_record = checked;
    case (step.send)
      SEND_TRIGGER: begin
        send_record         = last_record;
        send_record.kind    = KIND_TRIGGER;
        send_record.mark    = 1'b0;
        send_record.payload = {current.source, 28'd0};
      end
      SEND_TIMEBASE: begin
        send_record.kind    = KIND_TIMEBASE;
        send_record.mark    = 1'b0;
        send_record.payload = {8'd0, current.upper};
      end
      default: ;
    endcase
  end

  assign send_valid = step.send_valid;
  assign head_ready = step.head_ready;

  assign capturing      = (current.state != T_DONE);
  // report DONE once every word written before it has left the output stage
  assign capture_done   = current.state == T_DONE && !current.insert && send_empty;
  assign trigger_source = current.source;
  assign dropped_count  = current.dropped;
  assign vote_mismatch  = ctrl_mismatch | |stage_mismatch;

endmodule
