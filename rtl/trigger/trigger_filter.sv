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
  input  logic        out_ready,

  // merge state
  input  logic [47:0] watermark [NUM_CORES],
  input  logic        all_closed_empty,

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
    logic [2:0]  scan_index;
    logic [47:0] bound;
    logic [31:0] remaining;
    logic        error_seen;
    logic        watchdog_seen;
    logic [23:0] upper;         // timestamp bits 47:24 of the merged stream
    logic [31:0] dropped;
  } ctrl_t;

  ctrl_t c, n;
  logic  ctrl_mismatch;

  tmr_field #(.WIDTH($bits(ctrl_t)), .RESET_VALUE('0)) u_ctrl (
    .clk      (clk),
    .rst      (rst),
    .next     (n),
    .value    (c),
    .mismatch (ctrl_mismatch)
  );

  record_t incoming;
  assign incoming = record_t'(in_record);

  // a record whose parity check fails is passed on marked
  record_t checked;
  always_comb begin
    checked = incoming;
    if (byte_parity64(in_record) != in_parity) checked.mark = 1'b1;
  end

  logic [47:0] incoming_time;
  assign incoming_time = {(incoming.kind == KIND_TIMEBASE) ? incoming.payload[23:0] : c.upper,
                          incoming.time_low};

  // filter on ADDRESS and SYNC only
  logic in_range;
  always_comb begin
    in_range = 1'b0;
    for (int i = 0; i < NUM_RANGES; i++)
      if (filter_range_enable[i] && incoming.payload >= filter_low[i] && incoming.payload <= filter_high[i])
        in_range = 1'b1;
  end

  logic filtered;
  assign filtered = (incoming.kind == KIND_ADDRESS || incoming.kind == KIND_SYNC)
                 && ((incoming.kind == KIND_ADDRESS && filter_kind_mask[0])
                     || (incoming.kind == KIND_SYNC && filter_kind_mask[1])
                     || filter_core_mask[incoming.core] || in_range);

  // key of the last released record other than a TIMEBASE
  record_t last_record;

  record_t trigger_record;
  always_comb begin
    trigger_record         = last_record;
    trigger_record.kind    = KIND_TRIGGER;
    trigger_record.mark    = 1'b0;
    trigger_record.payload = {c.source, 28'd0};
  end

  // the capture opens with a TIMEBASE when the merge's own one was not first
  record_t start_timebase;
  always_comb begin
    start_timebase          = checked;
    start_timebase.kind     = KIND_TIMEBASE;
    start_timebase.mark     = 1'b0;
    start_timebase.payload  = {8'd0, c.upper};
  end

  logic error_rise;
  logic watchdog_rise;
  logic fire;
  assign error_rise    = error_line && !c.error_seen && source_enable[0];
  assign watchdog_rise = watchdog_line && !c.watchdog_seen && source_enable[1];
  assign fire          = c.state == T_ARMED && ((host_trigger && source_enable[2]) || error_rise || watchdog_rise);

  logic starts_count;
  logic take;
  logic write;
  always_comb begin
    n               = c;
    n.error_seen    = error_line;
    n.watchdog_seen = watchdog_line;
    out_valid       = 1'b0;
    out_record      = checked;
    in_ready        = 1'b0;
    take            = 1'b0;
    write           = 1'b0;
    starts_count    = c.state == T_WAIT_KEY && count_enable && c.source != TRIGGER_HOST
                      && in_valid && incoming_time > c.bound;

    if (c.insert) begin
      // the owed TRIGGER goes ahead of the next merged record
      out_valid  = 1'b1;
      out_record = trigger_record;
      if (out_ready) n.insert = 1'b0;
    end else if (c.state == T_DONE || c.state == T_SCAN) begin
      // held: keep the merge draining; scanning: wait
      in_ready = (c.state == T_DONE);
      take     = in_valid && in_ready;
    end else if (in_valid && !filtered && !c.forwarded && incoming.kind != KIND_TIMEBASE) begin
      out_valid  = 1'b1;
      out_record = start_timebase;
      if (out_ready) n.forwarded = 1'b1;
    end else if (starts_count && post_trigger_count == 32'd0) begin
      // a zero count holds at once, before this word
      in_ready = 1'b1;
      take     = in_valid;
    end else begin
      out_valid = in_valid && !filtered;
      in_ready  = out_ready || filtered;
      take      = in_valid && in_ready;
      write     = take && !filtered;
    end

    if (take) begin
      if (incoming.kind == KIND_TIMEBASE) n.upper = incoming.payload[23:0];
      if (incoming.kind == KIND_EPOCH)    n.upper = 24'd0;
      if (filtered || c.state == T_DONE)  n.dropped = c.dropped + 32'd1;
    end
    if (write) n.forwarded = 1'b1;

    // the word that passes the bound is the first one counted
    if (take && starts_count) begin
      n.remaining = post_trigger_count - ((write && post_trigger_count != 32'd0) ? 32'd1 : 32'd0);
      n.state     = (n.remaining == 32'd0) ? T_DONE : T_POST;
    end else if (write && c.state == T_POST) begin
      n.remaining = c.remaining - 32'd1;
      if (n.remaining == 32'd0) n.state = T_DONE;
    end

    case (c.state)
      T_ARMED: begin
        if (fire) begin
          n.state      = T_SCAN;
          n.source     = (host_trigger && source_enable[2]) ? TRIGGER_HOST
                       : error_rise ? TRIGGER_ERROR_LINE : TRIGGER_WATCHDOG_LINE;
          n.insert     = 1'b1;
          n.scan_index = 3'd0;
          n.bound      = 48'd0;
        end
      end
      T_SCAN: begin
        if (watermark[c.scan_index] > c.bound) n.bound = watermark[c.scan_index];
        n.scan_index = c.scan_index + 3'd1;
        if (c.scan_index == 3'(NUM_CORES - 1)) n.state = T_WAIT_KEY;
      end
      // records emitted before a line rose stay in the banks until the
      // stream passes the largest watermark, or every stream is closed and
      // empty; a host command counts at once
      T_WAIT_KEY: begin
        if (!count_enable) begin
          n.state = T_RUNNING;
        end else if ((c.source == TRIGGER_HOST || all_closed_empty) && !starts_count) begin
          n.remaining = post_trigger_count;
          n.state     = (post_trigger_count == 32'd0) ? T_DONE : T_POST;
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
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) last_record <= '0;
    else if (take && incoming.kind != KIND_TIMEBASE) last_record <= checked;
  end

  assign capturing      = (c.state != T_DONE);
  assign capture_done   = (c.state == T_DONE);
  assign trigger_source = c.source;
  assign dropped_count  = c.dropped;
  assign vote_mismatch  = ctrl_mismatch;

endmodule
