// Timestamp merge types
package merge_pkg;

  localparam int STREAMS = 8;
  localparam int PAIRS   = STREAMS * (STREAMS - 1) / 2;

  // stream states
  localparam logic [1:0] STREAM_DISABLED  = 2'd0;
  localparam logic [1:0] STREAM_WAIT_JOIN = 2'd1;
  localparam logic [1:0] STREAM_LIVE      = 2'd2;
  localparam logic [1:0] STREAM_CLOSED    = 2'd3;

  // who closed a CLOSED stream, which sets its reopening record
  localparam logic [1:0] CLOSED_BY_PARSER = 2'd0;
  localparam logic [1:0] CLOSED_BY_STALL  = 2'd1;
  localparam logic [1:0] CLOSED_BY_SYNC   = 2'd2;

  // merge modes
  localparam logic [2:0] MODE_IDLE  = 3'd0;
  localparam logic [2:0] MODE_JOIN  = 3'd1;
  localparam logic [2:0] MODE_RUN   = 3'd2;
  localparam logic [2:0] MODE_DRAIN = 3'd3;
  localparam logic [2:0] MODE_FIRST = 3'd4;

  // what the merge does with a stream's head
  localparam logic [3:0] ACT_NONE    = 4'd0;
  localparam logic [3:0] ACT_RECORD  = 4'd1;   // release an ADDRESS or SYNC and pop it
  localparam logic [3:0] ACT_GAP     = 4'd2;   // release the parser's GAP or OPEN_GAP and pop it
  localparam logic [3:0] ACT_REJOIN  = 4'd3;   // release a merge GAP, the head stays
  localparam logic [3:0] ACT_STALL   = 4'd4;   // release a merge OPEN_GAP(STALL) at the watermark
  localparam logic [3:0] ACT_BAD     = 4'd5;   // release OPEN_GAP(BANK_UNCORRECTABLE) and pop
  localparam logic [3:0] ACT_FOLD    = 4'd6;   // take a TIMEBASE into the upper bits and pop
  localparam logic [3:0] ACT_DISCARD = 4'd7;   // pop and count
  localparam logic [3:0] ACT_DROP    = 4'd8;   // pop a parser OPEN_GAP of a closed stream
  localparam logic [3:0] ACT_JOIN    = 4'd9;   // a SYNC or GAP ends this stream's join wait
  localparam logic [3:0] ACT_PROBE   = 4'd10;  // first SYNC or GAP after a drain

  // how a bound holds the other streams back
  localparam logic [1:0] HOLD_ALL  = 2'd0;     // unknown, nothing may leave
  localparam logic [1:0] HOLD_KEY  = 2'd1;     // nothing above the key may leave
  localparam logic [1:0] HOLD_NONE = 2'd2;

  // one stream's bound for one cycle
  typedef struct packed {
    logic [3:0]  action;
    logic [1:0]  hold;
    logic        raisable;   // GAP, OPEN_GAP or merge gap, raised to the release key
    logic        strict;     // a watermark or TIMEBASE bound, which no key may equal
    logic        checked;    // the operands carry a parity check
    logic        passed;     // and they passed it
    logic [50:0] key;
  } bound_t;

  // registered results of one stream, one set per control copy; the choice
  // decodes its release and pop flags from the action
  typedef struct packed {
    logic [3:0] action;
    logic       sound;
    logic       raised;
  } bound_flags_t;

  // registered comparison results; for pair (a, b) with a < b, first = a
  // goes before b, second = b goes before a, for each bound variant
  typedef struct packed {
    logic [PAIRS-1:0]         first_now;      // head of a against head of b
    logic [PAIRS-1:0]         second_now;
    logic [PAIRS-1:0]         first_a_next;   // next entry of a against head of b
    logic [PAIRS-1:0]         second_a_next;
    logic [PAIRS-1:0]         first_b_next;   // head of a against next entry of b
    logic [PAIRS-1:0]         second_b_next;
    bound_flags_t [STREAMS-1:0] now;
    bound_flags_t [STREAMS-1:0] next;
    logic [STREAMS-1:0]         probe;       // first SYNC or GAP after a drain
    logic [STREAMS-1:0]         probe_below; // and below the release key
  } matrix_t;

  // one registered result as it stands after a pop of the first stream of
  // its pair in the compare cycle, and otherwise
  typedef struct packed {
    logic popped;
    logic stayed;
  } shift_t;

  // upper bits of a stream's head bound and of a TIMEBASE in its next slot,
  // against the release key's upper bits and the value one above them
  typedef struct packed {
    logic below_key;
    logic at_key;
    logic past_key;
    logic jump;        // a TIMEBASE with new upper bits in the next slot
    logic jump_at;
    logic jump_past;
  } upper_code_t;

  // the shared compares, picked by each copy into its matrix_t
  typedef struct packed {
    shift_t [PAIRS-1:0]              first_now;
    shift_t [PAIRS-1:0]              second_now;
    shift_t [PAIRS-1:0]              first_a_next;
    shift_t [PAIRS-1:0]              second_a_next;
    shift_t [PAIRS-1:0]              first_b_next;
    shift_t [PAIRS-1:0]              second_b_next;
    bound_flags_t [STREAMS-1:0][2:0] flags;        // head, next entry, entry after next
    logic [STREAMS-1:0][1:0]         probe;
    logic [STREAMS-1:0][1:0]         probe_below;
  } compare_t;

  // the choice issued in a cycle
  typedef struct packed {
    logic [7:0] stream;
    logic [7:0] pop;
    logic [3:0] action;
    logic       raised;
  } choice_t;

  // triplicated release loop
  typedef struct packed {
    logic [2:0]        mode;
    logic [15:0]       join_count;
    logic              changed;        // state or mode changed at the last edge
    logic              held;           // and the bounds of this cycle are not yet formed from it
    logic              released_last;  // a record left in the cycle before
    logic              recent;         // or leaves in this cycle
    logic              releasing;      // the choice releases a record
    choice_t           choice;
    logic [7:0][1:0]   state;
    logic [7:0][1:0]   closed_by;
    logic [50:0]       release_key;
    logic [23:0]       upper_past;     // upper bits of the release key plus one
    logic [7:0][23:0]  upper;
  } loop_t;

  // triplicated stall timers, cycles left to the stall limit
  typedef struct packed {
    logic [7:0][15:0] left;
    logic [7:0]       stalled;
  } stall_t;

  // triplicated status counters
  typedef struct packed {
    logic [7:0][15:0] discard;
    logic [15:0]      reload;
    logic [15:0]      mismatch;
    logic [15:0]      epoch_next;    // number of the next EPOCH record
    logic             reload_seen;   // a head failed its check in the cycle before
  } status_t;

  // triplicated output control
  typedef struct packed {
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic        out_valid;
    logic        busy;           // an entry queued or in the output register
    logic        timebase_due;
    logic        room;           // at most two entries queued
    logic [23:0] last_upper;
  } output_t;

  localparam loop_t   LOOP_RESET   = '{upper_past: 24'd1, default: '0};
  localparam output_t OUTPUT_RESET = '{room: 1'b1, default: '0};
  localparam status_t STATUS_RESET = '{epoch_next: 16'd1, default: '0};

  // one entry of the output queue
  typedef struct packed {
    logic        epoch;
    logic [63:0] record;
    logic [7:0]  parity;
    logic [23:0] upper;
    logic [2:0]  upper_parity;
  } entry_t;

  // pair index of streams a < b
  function automatic int pair_index(input int a, input int b);
    return a * (2 * STREAMS - a - 1) / 2 + (b - a - 1);
  endfunction

  function automatic logic [2:0] byte_parity24(input logic [23:0] data);
    return {^data[23:16], ^data[15:8], ^data[7:0]};
  endfunction

  // Check the bytes that steer the order: kind, core and time, and the upper
  // bits of a TIMEBASE. A payload error is left for the output parity.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic steering_sound(input logic [63:0] record, input logic [7:0] parity);
    logic [7:0] actual;
    actual = eltanin_pkg::byte_parity64(record) ^ parity;
    if (record[63:60] == eltanin_pkg::KIND_TIMEBASE) return actual[7:4] == '0 && actual[2:0] == '0;
    return actual[7:4] == '0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic is_release(input logic [3:0] action);
    return action == ACT_RECORD || action == ACT_GAP || action == ACT_REJOIN ||
           action == ACT_STALL || action == ACT_BAD;
  endfunction

  // releases that wait for the key order
  function automatic logic is_candidate(input logic [3:0] action);
    return action == ACT_RECORD || action == ACT_GAP || action == ACT_REJOIN || action == ACT_STALL;
  endfunction

  function automatic logic is_chore(input logic [3:0] action);
    return action == ACT_FOLD || action == ACT_DISCARD || action == ACT_DROP;
  endfunction

  function automatic logic pops(input logic [3:0] action);
    return action == ACT_RECORD || action == ACT_GAP || action == ACT_BAD || is_chore(action);
  endfunction

  // actions after which the stream's bounds were formed from an old state
  function automatic logic changes_state(input logic [3:0] action);
    return action == ACT_GAP || action == ACT_REJOIN || action == ACT_STALL || action == ACT_BAD;
  endfunction

endpackage
