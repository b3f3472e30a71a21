// Timestamp merge types
package merge_pkg;

  localparam int STREAMS = 8;

  // stream states
  localparam logic [1:0] STREAM_DISABLED  = 2'd0;
  localparam logic [1:0] STREAM_WAIT_JOIN = 2'd1;
  localparam logic [1:0] STREAM_LIVE      = 2'd2;
  localparam logic [1:0] STREAM_CLOSED    = 2'd3;

  // merge modes
  localparam logic [2:0] MODE_IDLE  = 3'd0;
  localparam logic [2:0] MODE_JOIN  = 3'd1;
  localparam logic [2:0] MODE_RUN   = 3'd2;
  localparam logic [2:0] MODE_DRAIN = 3'd3;
  localparam logic [2:0] MODE_FIRST = 3'd4;

  // What a stream's bound register holds. The first group are keys that take
  // part in the comparison matrix, the second are actions on the bank head.
  localparam logic [3:0] BOUND_NONE      = 4'd0;
  localparam logic [3:0] BOUND_RECORD    = 4'd1;
  localparam logic [3:0] BOUND_GAP       = 4'd2;
  localparam logic [3:0] BOUND_STALL     = 4'd3;
  localparam logic [3:0] BOUND_BAD_WORD  = 4'd4;
  localparam logic [3:0] BOUND_WATERMARK = 4'd5;
  localparam logic [3:0] BOUND_INFINITE  = 4'd6;
  localparam logic [3:0] BOUND_DISCARD   = 4'd7;
  localparam logic [3:0] BOUND_TIMEBASE  = 4'd8;
  localparam logic [3:0] BOUND_JOIN      = 4'd9;
  localparam logic [3:0] BOUND_PROBE     = 4'd10;

  // A stream's bound. stay, rise and same_upper compare it with the bound of
  // the cycle before and with the release key of that cycle.
  typedef struct packed {
    logic [3:0]  kind;
    logic        below;
    logic        bad_word;
    logic [3:0]  record_kind;
    logic [23:0] upper;
    logic [23:0] low;
    logic [5:0]  key_parity;
    logic        stay;
    logic        rise;
    logic        same_upper;
  } bound_t;

  // triplicated control state, one copy per tmr_reg
  typedef struct packed {
    logic [2:0]        mode;
    logic              timebase_due;
    logic              bubble;
    logic              out_valid;
    logic [7:0][1:0]   state;
    logic [7:0]        wait_sync;
    logic [7:0]        stalled;
    logic [50:0]       release_key;
    logic [7:0][23:0]  upper;
    logic [7:0][7:0]   beat;
    logic [7:0]        fast_done;
    logic [7:0]        popped;
    logic [7:0][15:0]  stall_count;
    logic [15:0]       join_count;
    logic [7:0][15:0]  discard_count;
    logic [15:0]       epoch;
    logic              mismatch_seen;
    logic [15:0]       mismatch_count;
  } control_t;

  // voted control fields read by the datapath
  typedef struct packed {
    logic [2:0]       mode;
    logic [7:0][1:0]  state;
    logic [7:0]       wait_sync;
    logic [7:0]       stalled;
    logic [50:0]      release_key;
    logic [7:0][23:0] upper;
    logic             timebase_due;
  } steer_t;

  // what one stream's bound logic tells the matrix and the control copies
  typedef struct packed {
    logic [3:0]  kind;
    logic        keyed;
    logic        below;
    logic        bad_word;
    logic [3:0]  record_kind;
    logic [47:0] key;
    logic [23:0] next_low;
    logic        fast;
    logic        stay;
    logic        rise;
    logic        same_upper;
    logic        watermark_still;
  } stream_fact_t;

  // datapath facts offered to every control copy
  typedef struct packed {
    stream_fact_t [7:0] stream;
    logic [7:0][23:0]   timebase;
    logic [7:0]         head_sound;
    logic [7:0]         head_present;
    logic [7:0][7:0]    head_beat;
    logic [7:0][7:0]    next_below;
    logic [7:0][7:0]    below_next;
    logic [50:0]        chosen_key;
    logic               out_ready;
    logic               capture_start;
    logic               clock_loss;
    logic               mismatch;
    logic [7:0]         enable;
    logic [15:0]        join_timeout;
    logic [15:0]        stall_limit;
  } observe_t;

  // decisions of one control copy
  typedef struct packed {
    logic [7:0] choice;
    logic [7:0] candidate;
    logic [7:0] released;
    logic       epoch;
    logic [7:0] pop;
    logic [7:0] drop;
    logic [7:0] close_at_key;
    logic [7:0] close_at_release;
  } decision_t;

  function automatic logic [2:0] byte_parity24(input logic [23:0] data);
    return {^data[23:16], ^data[15:8], ^data[7:0]};
  endfunction

  function automatic logic is_key(input logic [3:0] kind);
    return kind inside {BOUND_RECORD, BOUND_GAP, BOUND_STALL, BOUND_BAD_WORD,
                        BOUND_WATERMARK, BOUND_INFINITE};
  endfunction

  function automatic logic is_releasable(input logic [3:0] kind);
    return kind inside {BOUND_RECORD, BOUND_GAP, BOUND_STALL, BOUND_BAD_WORD};
  endfunction

endpackage
