// Timestamp merge bounds of one stream
module merge_bound
  import eltanin_pkg::*;
  import merge_pkg::*;
#(
  parameter int INDEX = 0
) (
  // bank output queue
  input  logic        head_valid,
  input  logic [63:0] head_record,
  input  logic [7:0]  head_parity,
  input  logic [1:0]  head_status,
  input  logic        next_valid,
  input  logic [63:0] next_record,
  input  logic [7:0]  next_parity,
  input  logic [1:0]  next_status,
  input  logic        after_valid,
  input  logic [63:0] after_record,
  input  logic [7:0]  after_parity,
  input  logic [1:0]  after_status,
  input  logic [47:0] watermark,
  input  logic [5:0]  watermark_parity,
  input  logic        empty,

  // voted control
  input  logic        popped,
  input  logic [2:0]  mode,
  input  logic [1:0]  state,
  input  logic [1:0]  closed_by,
  input  logic        stalled,
  input  logic [23:0] upper,
  input  logic [50:0] release_key,

  output bound_t       now,
  output bound_t       next,
  output logic         now_below,
  output logic         now_equal,
  output logic         next_below,
  output logic         next_equal,
  output bound_terms_t now_terms,
  output bound_terms_t next_terms,
  output logic         reload
);

  localparam logic [2:0] CORE = 3'(INDEX);

  typedef struct packed {
    logic        valid;
    logic [63:0] record;
    logic [7:0]  parity;
    logic [1:0]  status;
  } slot_t;

  // upper bits behind the head and the next entry
  logic [23:0] upper_second, upper_third;

  assign upper_second = head_record[63:60] == KIND_TIMEBASE ? head_record[23:0] : upper;
  assign upper_third  = next_record[63:60] == KIND_TIMEBASE ? next_record[23:0] : upper_second;

  logic watermark_sound;
  assign watermark_sound = byte_parity48(watermark) == watermark_parity;

  // classify an entry by the stream's state; the key goes to the compares
  function automatic bound_t classify(input slot_t slot, input logic [23:0] stream_upper,
                                      input logic known_empty);
    bound_t     result;
    logic [3:0] kind;
    logic       good;
    kind           = slot.record[63:60];
    good           = slot.status != ECC_UNCORRECTABLE;
    result.action   = ACT_NONE;
    result.hold     = HOLD_ALL;
    result.raisable = 1'b0;
    result.strict   = 1'b0;
    result.checked  = 1'b0;
    result.passed   = 1'b1;
    result.key      = kind == KIND_TIMEBASE ? {slot.record[23:0], 24'd0, CORE}
                                           : {stream_upper, slot.record[55:32], CORE};
    if (mode == MODE_IDLE) begin
      result.hold = HOLD_ALL;
    end else if (slot.valid) begin
      result.checked = good;
      result.passed  = steering_sound(slot.record, slot.parity);
      begin
        unique case (state)
          STREAM_LIVE: begin
            result.hold = HOLD_KEY;
            if (!good) begin
              result.action = ACT_BAD;
              result.hold   = HOLD_ALL;
            end else if (kind == KIND_TIMEBASE) begin
              result.action = ACT_FOLD;
              result.strict = 1'b1;
            end else if (kind == KIND_ADDRESS || kind == KIND_SYNC) begin
              result.action = ACT_RECORD;
            end else if (kind == KIND_GAP || kind == KIND_OPEN_GAP) begin
              result.action   = ACT_GAP;
              result.raisable = 1'b1;
            end else begin
              result.action = ACT_DISCARD;
            end
          end
          STREAM_CLOSED: begin
            result.hold = HOLD_NONE;
            if (mode == MODE_DRAIN) begin
              result.action = ACT_NONE;
            end else if (!good) begin
              result.action = ACT_DISCARD;
            end else if (kind == KIND_TIMEBASE) begin
              result.action = ACT_FOLD;
            end else if (kind == KIND_GAP) begin
              result.action   = ACT_GAP;
              result.hold     = HOLD_KEY;
              result.raisable = 1'b1;
            end else if (kind == KIND_OPEN_GAP) begin
              result.action = ACT_DROP;
            end else if (kind == KIND_SYNC || (kind == KIND_ADDRESS && closed_by == CLOSED_BY_STALL)) begin
              result.action   = ACT_REJOIN;
              result.hold     = HOLD_KEY;
              result.raisable = 1'b1;
            end else begin
              result.action = ACT_DISCARD;
            end
          end
          STREAM_WAIT_JOIN: begin
            result.hold = HOLD_NONE;
            if (good && kind == KIND_TIMEBASE) begin
              result.action = ACT_FOLD;
            end else if (good && (kind == KIND_SYNC || kind == KIND_GAP)) begin
              result.action = mode == MODE_FIRST ? ACT_PROBE : ACT_JOIN;
              result.hold   = HOLD_ALL;
            end else if (good && kind == KIND_OPEN_GAP) begin
              result.action = ACT_DROP;
            end else begin
              result.action = ACT_DISCARD;
            end
          end
          default: begin
            result.hold   = HOLD_NONE;
            result.action = good && kind == KIND_TIMEBASE ? ACT_FOLD : ACT_DISCARD;
          end
        endcase
      end
    end else if (state == STREAM_LIVE) begin
      // an empty bank is bounded by its watermark, unless entries are in flight
      result.key    = {watermark, CORE};
      result.strict = !stalled;
      if (known_empty) begin
        result.hold    = HOLD_KEY;
        result.checked = 1'b1;
        result.passed  = watermark_sound;
        if (stalled) begin
          result.action   = ACT_STALL;
          result.raisable = 1'b1;
        end
      end
    end else if (state != STREAM_WAIT_JOIN) begin
      result.hold = HOLD_NONE;
    end
    return result;
  endfunction

  // Classify the head, the next entry and the entry after next on their own,
  // and let the pop pick among the results. The pop then comes last on the
  // paths into the compares and the order terms. The next entry is the head
  // after a pop and the next bound without one, so it is classified once.
  slot_t  head_slot, next_slot, after_slot;
  bound_t head_bound, next_bound, after_bound;

  assign head_slot  = '{head_valid, head_record, head_parity, head_status};
  assign next_slot  = '{next_valid, next_record, next_parity, next_status};
  assign after_slot = '{after_valid, after_record, after_parity, after_status};

  always_comb begin
    head_bound  = classify(head_slot, upper, empty);
    next_bound  = classify(next_slot, upper_second, 1'b0);
    after_bound = classify(after_slot, upper_third, 1'b0);
  end

  // the next bound only counts after a pop that leaves the state as it is
  function automatic logic counts_next(input logic valid, input logic [1:0] hold, input logic [3:0] action);
    return valid && hold != HOLD_ALL && !changes_state(action) && pops(action);
  endfunction

  logic   head_counts_next, next_counts_next;
  bound_t first, second;

  assign head_counts_next = counts_next(head_valid, head_bound.hold, head_bound.action);
  assign next_counts_next = counts_next(next_valid, next_bound.hold, next_bound.action);

  assign now  = first;
  assign next = second;

  always_comb begin
    first  = popped ? next_bound : head_bound;
    second = popped ? after_bound : next_bound;

    if (!(popped ? next_counts_next : head_counts_next)) begin
      second.action = ACT_NONE;
      second.hold   = HOLD_ALL;
    end

    // Give the next bound the upper bits of the head bound, so that every
    // compare of a stream shares one upper compare. A next bound that counts
    // is an ordinary record behind a popped head, and its upper bits are
    // then those of the head key. A TIMEBASE there is folded before anything
    // is released, and a watermark there holds everything.
    second.key[50:27] = first.key[50:27];
  end

  // Compare the head and the next entry with the release key before the pop
  // picks them, the upper bits once for each and the low bits of the entry
  // after next as well.
  logic head_upper_below, head_upper_equal, next_upper_below, next_upper_equal;
  logic head_low_below, head_low_equal, next_low_below, next_low_equal, after_low_below, after_low_equal;

  assign head_upper_below = head_bound.key[50:27] < release_key[50:27];
  assign head_upper_equal = head_bound.key[50:27] == release_key[50:27];
  assign next_upper_below = next_bound.key[50:27] < release_key[50:27];
  assign next_upper_equal = next_bound.key[50:27] == release_key[50:27];
  assign head_low_below   = head_bound.key[26:0] < release_key[26:0];
  assign head_low_equal   = head_bound.key[26:0] == release_key[26:0];
  assign next_low_below   = next_bound.key[26:0] < release_key[26:0];
  assign next_low_equal   = next_bound.key[26:0] == release_key[26:0];
  assign after_low_below  = after_bound.key[26:0] < release_key[26:0];
  assign after_low_equal  = after_bound.key[26:0] == release_key[26:0];

  always_comb begin
    if (popped) begin
      now_below  = next_upper_below || (next_upper_equal && next_low_below);
      now_equal  = next_upper_equal && next_low_equal;
      next_below = next_upper_below || (next_upper_equal && after_low_below);
      next_equal = next_upper_equal && after_low_equal;
    end else begin
      now_below  = head_upper_below || (head_upper_equal && head_low_below);
      now_equal  = head_upper_equal && head_low_equal;
      next_below = head_upper_below || (head_upper_equal && next_low_below);
      next_equal = head_upper_equal && next_low_equal;
    end
  end

  // Terms of the flags for the choice. A record of a live stream below the
  // release key is dropped, and its key still holds the others back until it
  // has gone.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bound_terms_t terms(input bound_t value, input logic below);
    bound_terms_t result;
    result.action       = value.action;
    result.record_below = value.action == ACT_RECORD && below;
    result.checked      = value.checked;
    result.passed       = value.passed;
    result.raisable     = value.raisable;
    result.below        = below;
    result.probe        = value.action == ACT_PROBE;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign now_terms  = terms(first, now_below);
  assign next_terms = terms(second, next_below);
  assign reload     = (popped ? next_valid : head_valid) && first.checked && !first.passed;

endmodule
