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
  input  logic [2:0]  mode,
  input  logic [1:0]  state,
  input  logic [1:0]  closed_by,
  input  logic        stalled,
  input  logic [23:0] upper,
  input  logic [50:0] release_key,
  input  logic [23:0] release_upper_next,

  // bounds of the head, the next entry and the entry after next
  output bound_t [2:0]       bound,
  output logic [2:0]         below,
  output logic [2:0]         equal,
  output bound_flags_t [2:0] flags,
  output logic [1:0]         probe,
  output logic [1:0]         probe_below,
  output upper_code_t        code,
  output logic [1:0]         reload
);

  localparam logic [2:0] CORE = 3'(INDEX);

  typedef struct packed {
    logic        valid;
    logic [63:0] record;
    logic [7:0]  parity;
    logic [1:0]  status;
  } slot_t;

  slot_t slot [3];

  assign slot[0] = '{head_valid, head_record, head_parity, head_status};
  assign slot[1] = '{next_valid, next_record, next_parity, next_status};
  assign slot[2] = '{after_valid, after_record, after_parity, after_status};

  logic watermark_sound;
  assign watermark_sound = byte_parity48(watermark) == watermark_parity;

  // classify an entry by the stream's state; the key goes to the compares
  function automatic bound_t classify(input slot_t entry, input logic known_empty);
    bound_t     result;
    logic [3:0] kind;
    logic       good;
    kind           = entry.record[63:60];
    good           = entry.status != ECC_UNCORRECTABLE;
    result.action   = ACT_NONE;
    result.hold     = HOLD_ALL;
    result.raisable = 1'b0;
    result.strict   = 1'b0;
    result.checked  = 1'b0;
    result.passed   = 1'b1;
    if (!entry.valid)                result.key = {watermark, CORE};
    else if (kind == KIND_TIMEBASE)  result.key = {entry.record[23:0], 24'd0, CORE};
    else                             result.key = {upper, entry.record[55:32], CORE};
    if (mode == MODE_IDLE) begin
      result.hold = HOLD_ALL;
    end else if (entry.valid) begin
      result.checked = good;
      result.passed  = steering_sound(entry.record, entry.parity);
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

  // An entry behind the head is read only once the entries before it have
  // been popped, and a pop that changes the stream's state or fails its
  // check holds every choice of the next cycle, so the entries behind the
  // head are classified as if they were at the head.
  bound_t raw [3];
  logic   jump_known;

  assign raw[0] = classify(slot[0], empty);
  assign raw[1] = classify(slot[1], 1'b0);
  assign raw[2] = classify(slot[2], 1'b0);

  always_comb begin
    bound[0] = raw[0];
    bound[1] = raw[1];
    bound[2] = raw[2];

    // A failed TIMEBASE payload fails the entry behind it as well, and so do
    // new upper bits that the codes below cannot place. Either holds every
    // release for the cycle without a term in the pair compares.
    if (code.jump) begin
      bound[2].checked = 1'b1;
      bound[2].passed  = (!raw[2].checked || raw[2].passed) && raw[1].passed && jump_known;
    end

    // Every bound takes the upper bits of the head bound, so that the
    // compares of a pair share one upper compare. An entry behind the head
    // counts only behind a TIMEBASE or an ordinary record, and its upper
    // bits are then those of the head key. The one exception, an entry
    // behind a TIMEBASE with new upper bits in the next slot, is coded
    // against the release key below.
    bound[1].key[50:27] = raw[0].key[50:27];
    bound[2].key[50:27] = raw[0].key[50:27];
  end

  // upper bits against the release key and the one after it
  logic [23:0] head_upper;
  logic [23:0] jump_upper;
  logic        jump_at_key;
  logic        jump_past_key;

  assign head_upper    = raw[0].key[50:27];
  assign jump_upper    = next_record[23:0];
  assign jump_at_key   = jump_upper == release_key[50:27];
  assign jump_past_key = jump_upper == release_upper_next;
  assign jump_known    = jump_at_key || jump_past_key;

  always_comb begin
    code.below_key = head_upper < release_key[50:27];
    code.at_key    = head_upper == release_key[50:27];
    code.past_key  = head_upper == release_upper_next;
    code.jump_at   = jump_at_key;
    code.jump_past = jump_past_key;
    code.jump      = next_valid && next_record[63:60] == KIND_TIMEBASE &&
                     !((jump_at_key && code.at_key) || (jump_past_key && code.past_key));
  end

  // against the release key, the low bits of each bound
  logic [2:0] low_below, low_equal;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      low_below[s] = bound[s].key[26:0] < release_key[26:0];
      low_equal[s] = bound[s].key[26:0] == release_key[26:0];
    end
    for (int s = 0; s < 2; s++) begin
      below[s] = code.below_key || (code.at_key && low_below[s]);
      equal[s] = code.at_key && low_equal[s];
    end
    if (code.jump) begin
      below[2] = jump_at_key && low_below[2];
      equal[2] = jump_at_key && low_equal[2];
    end else begin
      below[2] = code.below_key || (code.at_key && low_below[2]);
      equal[2] = code.at_key && low_equal[2];
    end
  end

  // Flags for the choice. A record of a live stream below the release key
  // becomes a discard, and its key still holds the others back until it has
  // gone.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      flags[s].action = bound[s].action == ACT_RECORD && below[s] ? ACT_DISCARD : bound[s].action;
      flags[s].sound  = !bound[s].checked || bound[s].passed;
      flags[s].raised = bound[s].raisable && below[s];
    end
    for (int s = 0; s < 2; s++) begin
      probe[s]       = bound[s].action == ACT_PROBE;
      probe_below[s] = probe[s] && below[s];
    end
  end

  // a head that fails its check, before and after a pop
  assign reload[0] = slot[0].valid && raw[0].checked && !raw[0].passed;
  assign reload[1] = slot[1].valid && raw[1].checked && !raw[1].passed;

endmodule
