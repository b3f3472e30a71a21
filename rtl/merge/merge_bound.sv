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

  // entries at the head and next in the coming cycle, with their upper bits
  slot_t       entry_now, entry_next;
  logic [23:0] upper_second, upper_third;
  logic [23:0] upper_now, upper_next;

  assign upper_second = head_record[63:60] == KIND_TIMEBASE ? head_record[23:0] : upper;
  assign upper_third  = next_record[63:60] == KIND_TIMEBASE ? next_record[23:0] : upper_second;

  always_comb begin
    if (popped) begin
      entry_now  = '{next_valid, next_record, next_parity, next_status};
      entry_next = '{after_valid, after_record, after_parity, after_status};
      upper_now  = upper_second;
      upper_next = upper_third;
    end else begin
      entry_now  = '{head_valid, head_record, head_parity, head_status};
      entry_next = '{next_valid, next_record, next_parity, next_status};
      upper_now  = upper;
      upper_next = upper_second;
    end
  end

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

  bound_t first, second;

  assign now  = first;
  assign next = second;

  always_comb begin
    first  = classify(entry_now, upper_now, !popped && empty);
    second = classify(entry_next, upper_next, 1'b0);

    // the next bound only counts after a pop that leaves the state as it is
    if (!entry_now.valid || first.hold == HOLD_ALL || changes_state(first.action) || !pops(first.action)) begin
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

  // against the release key, upper bits once for both bounds
  logic upper_below, upper_equal;

  assign upper_below = first.key[50:27] < release_key[50:27];
  assign upper_equal = first.key[50:27] == release_key[50:27];
  assign now_below   = upper_below || (upper_equal && first.key[26:0] < release_key[26:0]);
  assign now_equal   = upper_equal && first.key[26:0] == release_key[26:0];
  assign next_below  = upper_below || (upper_equal && second.key[26:0] < release_key[26:0]);
  assign next_equal  = upper_equal && second.key[26:0] == release_key[26:0];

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
  assign reload     = entry_now.valid && first.checked && !first.passed;

endmodule
