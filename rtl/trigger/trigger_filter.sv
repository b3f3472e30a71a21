// Trigger and record filter
module trigger_filter
  import eltanin_pkg::*;
(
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
  input  logic [47:0] release_key,
  input  logic [47:0] watermark [NUM_CORES],
  input  logic        all_closed_empty,

  // sources, synchronized to clk
  input  logic        error_line,
  input  logic        watchdog_line,
  input  logic        host_trigger,

  // configuration
  input  logic        arm,                 // pulse: start a capture
  input  logic [31:0] post_trigger_count,
  input  logic [2:0]  source_enable,       // {host, watchdog, error}
  input  logic [7:0]  filter_core_mask,    // 1 drops that core's ADDRESS records
  input  logic [15:0] filter_kind_mask,    // 1 drops that kind

  // status
  output logic        capturing,
  output logic        capture_done,
  output logic [3:0]  trigger_source,
  output logic [31:0] dropped_count,
  output logic        vote_mismatch
);

  typedef enum logic [2:0] {
    T_IDLE,
    T_ARMED,
    T_SCAN,       // taking the largest watermark, one core a cycle
    T_WAIT_KEY,   // TRIGGER written, count not started yet
    T_POST,
    T_DONE
  } state_t;

  typedef struct packed {
    state_t      state;
    logic [3:0]  source;
    logic        insert;        // a TRIGGER record is owed
    logic [2:0]  scan_index;
    logic [47:0] saved_watermark;
    logic [31:0] remaining;
    logic        error_seen;
    logic        watchdog_seen;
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

  // last released record, for the TRIGGER key
  record_t last_record;
  record_t incoming;
  assign incoming = record_t'(in_record);

  logic parity_ok;
  assign parity_ok = (byte_parity64(in_record) == in_parity);

  // a record with a failed parity check is passed on marked
  record_t checked;
  always_comb begin
    checked = incoming;
    if (!parity_ok) checked.mark = 1'b1;
  end

  logic filtered;
  assign filtered = filter_kind_mask[incoming.kind]
                 || (incoming.kind == KIND_ADDRESS && filter_core_mask[incoming.core]);

  logic passing;
  assign passing = (c.state != T_IDLE) && (c.state != T_DONE);

  // line edges
  logic error_rise;
  logic watchdog_rise;
  assign error_rise    = error_line && !c.error_seen && source_enable[0];
  assign watchdog_rise = watchdog_line && !c.watchdog_seen && source_enable[1];

  record_t trigger_record;
  always_comb begin
    trigger_record          = last_record;
    trigger_record.kind     = KIND_TRIGGER;
    trigger_record.mark     = 1'b0;
    trigger_record.payload  = {c.source, 28'd0};
  end

  logic take;
  always_comb begin
    n                = c;
    n.error_seen     = error_line;
    n.watchdog_seen  = watchdog_line;
    out_valid        = 1'b0;
    out_record       = checked;
    in_ready         = 1'b0;
    take             = 1'b0;

    // the owed TRIGGER record goes ahead of the next merged record
    if (c.insert) begin
      out_valid  = 1'b1;
      out_record = trigger_record;
      if (out_ready) n.insert = 1'b0;
    end else if (passing) begin
      out_valid = in_valid && !filtered;
      in_ready  = out_ready || filtered;
      take      = in_valid && in_ready;
    end else begin
      // not capturing: keep the merge draining and count what is dropped
      in_ready = 1'b1;
      take     = in_valid;
    end

    if (take && (!passing || filtered)) n.dropped = c.dropped + 32'd1;
    if (take && passing && !filtered && c.state == T_POST && c.remaining != 32'd0)
      n.remaining = c.remaining - 32'd1;

    case (c.state)
      T_IDLE: ;
      T_ARMED: begin
        if (host_trigger && source_enable[2]) begin
          n.state     = T_POST;
          n.source    = TRIGGER_HOST;
          n.insert    = 1'b1;
          n.remaining = post_trigger_count;
        end else if (error_rise || watchdog_rise) begin
          n.state           = T_SCAN;
          n.source          = error_rise ? TRIGGER_ERROR_LINE : TRIGGER_WATCHDOG_LINE;
          n.insert          = 1'b1;
          n.scan_index      = 3'd0;
          n.saved_watermark = 48'd0;
          n.remaining       = post_trigger_count;
        end
      end
      T_SCAN: begin
        if (watermark[c.scan_index] > c.saved_watermark) n.saved_watermark = watermark[c.scan_index];
        n.scan_index = c.scan_index + 3'd1;
        if (c.scan_index == 3'(NUM_CORES - 1)) n.state = T_WAIT_KEY;
      end
      // records emitted before the line rose are still in the banks until
      // the release key passes the watermark seen then, or every stream is
      // closed with an empty bank (the processor reset behind the line)
      T_WAIT_KEY: begin
        if (release_key > c.saved_watermark || all_closed_empty) n.state = T_POST;
      end
      T_POST: begin
        if (c.remaining == 32'd0 && !c.insert) n.state = T_DONE;
      end
      T_DONE: ;
      default: n.state = T_IDLE;
    endcase

    if (arm) begin
      n.state     = T_ARMED;
      n.insert    = 1'b0;
      n.remaining = 32'd0;
      n.dropped   = 32'd0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                        last_record <= '0;
    else if (take && incoming.kind != KIND_TIMEBASE) last_record <= checked;
  end

  assign capturing      = passing;
  assign capture_done   = (c.state == T_DONE);
  assign trigger_source = c.source;
  assign dropped_count  = c.dropped;
  assign vote_mismatch  = ctrl_mismatch;

endmodule
