// Timestamp merge bound of one stream
(* keep_hierarchy *)
module merge_stream
  import eltanin_pkg::*;
  import merge_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,

  // bank
  input  logic         head_valid,
  input  logic [63:0]  head_record,
  input  logic [1:0]   head_status,
  input  logic         next_valid,
  input  logic [3:0]   next_kind,
  input  logic [23:0]  next_time,
  input  logic [1:0]   next_status,
  input  logic [47:0]  watermark,
  input  logic [5:0]   watermark_parity,
  input  logic         empty,

  // control
  input  steer_t       steer,
  input  logic [5:0]   release_parity,
  input  logic [47:0]  release_next_ts,
  input  logic [5:0]   release_next_parity,
  input  logic         released,
  input  logic         drop,
  input  logic         close_at_key,
  input  logic         close_at_release,

  output stream_fact_t fact,
  output logic [63:0]  offer,
  output logic [7:0]   offer_parity
);

  localparam logic [2:0] CORE = 3'(INDEX);
  localparam logic [1:0] KEY_RAW = 2'd0, KEY_LIFT = 2'd1, KEY_WATERMARK = 2'd2, KEY_TOP = 2'd3;

  bound_t      bound;
  bound_t      bound_copy [3];
  bound_t      held;
  bound_t      taken;
  bound_t      load;
  bound_t      fast_value;
  logic        fast;
  logic [1:0]  state;
  logic [3:0]  head_kind;
  logic [47:0] raw_ts;
  logic        below;
  logic        raise;
  logic [47:0] raised_ts;
  logic [47:0] lift_ts;
  logic        watermark_sound;
  logic [31:0] gap_start;
  logic [3:0]  gap_start_parity;
  logic        gap_start_sound;
  logic [1:0]  key_select;
  logic        force_raise;
  logic [23:0] release_upper;
  logic        key_stays;
  logic        load_stay;
  logic        load_rise;
  logic        upper_same;
  logic [63:0] record;
  logic [7:0]  record_parity;
  logic [63:0] timebase;
  logic [7:0]  timebase_parity;
  logic [5:0]  raw_parity;
  logic [5:0]  raised_parity;
  logic [47:0] bound_key;
  logic        stays_raw;
  logic        stays_release;
  logic        stays_release_next;
  logic        stays_raised;
  logic        stays_watermark;
  logic        stays_top;
  logic        raise_next;
  logic        same_raw;
  logic        same_raised;
  logic        same_watermark;
  logic        same_top;

  assign state         = steer.state[INDEX];
  assign head_kind     = head_record[63:60];
  assign release_upper = steer.release_key[50:27];

  // head key against the release key
  assign raw_ts     = {steer.upper[INDEX], head_record[55:32]};
  assign below      = {raw_ts, CORE} < steer.release_key;
  assign raise_next = {1'b0, CORE} < {1'b0, steer.release_key[2:0]};
  assign raised_ts  = raise_next ? release_next_ts : steer.release_key[50:3];
  assign raise      = below || force_raise;
  assign lift_ts    = raise ? raised_ts : raw_ts;

  // byte parity of each key source, for the merged stream
  assign raw_parity    = {byte_parity24(steer.upper[INDEX]), byte_parity24(head_record[55:32])};
  assign raised_parity = raise_next ? release_next_parity : release_parity;

  assign watermark_sound = byte_parity48(watermark) == watermark_parity;
  assign gap_start_sound = byte_parity32(gap_start) == gap_start_parity;

  // classify the head and pick the key it carries
  always_comb begin
    load.kind        = BOUND_NONE;
    load.below       = below;
    load.bad_word    = 1'b0;
    load.record_kind = head_kind;
    load.stay        = 1'b0;
    load.rise        = 1'b0;
    load.same_upper  = 1'b0;
    key_select       = KEY_RAW;
    force_raise      = 1'b0;
    if (steer.mode == MODE_IDLE) begin
      load.kind = BOUND_NONE;
    end else if (head_valid) begin
      if (head_status == ECC_UNCORRECTABLE) begin
        load.bad_word = 1'b1;
        if (state == STREAM_LIVE) begin
          load.kind   = BOUND_BAD_WORD;
          force_raise = 1'b1;
          key_select  = KEY_LIFT;
        end else if (state == STREAM_CLOSED && steer.mode == MODE_DRAIN) begin
          load.kind  = BOUND_INFINITE;
          key_select = KEY_TOP;
        end else begin
          load.kind = BOUND_DISCARD;
        end
      end else if (head_kind == KIND_TIMEBASE) begin
        if (state == STREAM_CLOSED && steer.mode == MODE_DRAIN) begin
          load.kind  = BOUND_INFINITE;
          key_select = KEY_TOP;
        end else begin
          load.kind = BOUND_TIMEBASE;
        end
      end else begin
        unique case (state)
          STREAM_DISABLED:
            load.kind = BOUND_DISCARD;
          STREAM_WAIT_JOIN:
            load.kind = (head_kind == KIND_SYNC || head_kind == KIND_GAP) ? BOUND_JOIN : BOUND_DISCARD;
          STREAM_LIVE:
            if (head_kind == KIND_ADDRESS || head_kind == KIND_SYNC) begin
              load.kind = below ? BOUND_DISCARD : BOUND_RECORD;
            end else if (head_kind == KIND_GAP || head_kind == KIND_OPEN_GAP) begin
              load.kind  = BOUND_RECORD;
              key_select = KEY_LIFT;
            end else begin
              load.kind = BOUND_DISCARD;
            end
          default:
            if (steer.mode == MODE_DRAIN) begin
              load.kind  = BOUND_INFINITE;
              key_select = KEY_TOP;
            end else if (steer.mode == MODE_FIRST) begin
              if (head_kind == KIND_SYNC || head_kind == KIND_GAP) begin
                load.kind = BOUND_PROBE;
              end else begin
                load.kind  = BOUND_INFINITE;
                key_select = KEY_TOP;
              end
            end else if (head_kind == KIND_GAP ||
                         (head_kind == KIND_OPEN_GAP && !steer.wait_sync[INDEX])) begin
              load.kind  = BOUND_RECORD;
              key_select = KEY_LIFT;
            end else if (head_kind == KIND_SYNC ||
                         (head_kind == KIND_ADDRESS && !steer.wait_sync[INDEX])) begin
              load.kind  = BOUND_GAP;
              key_select = KEY_LIFT;
            end else begin
              load.kind = BOUND_DISCARD;
            end
        endcase
      end
    end else if (empty) begin
      key_select = KEY_WATERMARK;
      if (state == STREAM_LIVE) begin
        if (!watermark_sound)          load.kind = BOUND_NONE;
        else if (steer.stalled[INDEX]) load.kind = BOUND_STALL;
        else                           load.kind = BOUND_WATERMARK;
      end else if (state == STREAM_WAIT_JOIN) begin
        load.kind = BOUND_NONE;
      end else begin
        load.kind  = BOUND_INFINITE;
        key_select = KEY_TOP;
      end
    end
  end

  always_comb begin
    unique case (key_select)
      KEY_RAW: begin
        {load.upper, load.low} = raw_ts;
        load.key_parity        = raw_parity;
      end
      KEY_LIFT: begin
        {load.upper, load.low} = lift_ts;
        load.key_parity        = raise ? raised_parity : raw_parity;
      end
      KEY_WATERMARK: begin
        {load.upper, load.low} = watermark;
        load.key_parity        = watermark_parity;
      end
      default: begin
        {load.upper, load.low} = '1;
        load.key_parity        = '0;
      end
    endcase
  end

  // Compare each key source in parallel and pick the result as the key is
  // picked, so that no wide compare waits for the classification.
  assign bound_key          = {bound.upper, bound.low};
  assign stays_raw          = raw_ts == bound_key;
  assign stays_release      = steer.release_key[50:3] == bound_key;
  assign stays_release_next = release_next_ts == bound_key;
  assign stays_raised       = raise_next ? stays_release_next : stays_release;
  assign stays_watermark    = watermark == bound_key;
  assign stays_top          = &bound_key;

  assign same_raw       = steer.upper[INDEX] == release_upper;
  assign same_raised    = !raise_next || release_next_ts[47:24] == release_upper;
  assign same_watermark = watermark[47:24] == release_upper;
  assign same_top       = &release_upper;

  always_comb begin
    unique case (key_select)
      KEY_RAW: begin
        key_stays  = stays_raw;
        upper_same = same_raw;
      end
      KEY_LIFT: begin
        key_stays  = raise ? stays_raised : stays_raw;
        upper_same = raise ? same_raised : same_raw;
      end
      KEY_WATERMARK: begin
        key_stays  = stays_watermark;
        upper_same = same_watermark;
      end
      default: begin
        key_stays  = stays_top;
        upper_same = same_top;
      end
    endcase
  end

  // next entry of the bank, usable directly after a release
  assign fast = next_valid && next_status != ECC_UNCORRECTABLE &&
                (next_kind == KIND_ADDRESS || next_kind == KIND_SYNC) &&
                bound.kind == BOUND_RECORD &&
                (bound.record_kind == KIND_ADDRESS || bound.record_kind == KIND_SYNC);

  assign fast_value = '{kind: BOUND_RECORD, below: 1'b0, bad_word: 1'b0, record_kind: next_kind,
                        upper: bound.upper, low: next_time,
                        key_parity: {bound.key_parity[5:3], byte_parity24(next_time)},
                        stay: 1'b0, rise: 1'b0,
                        same_upper: bound.upper == release_upper};

  // compare the loaded bound with the present one
  assign load_stay = key_stays && load.kind == bound.kind && load.record_kind == bound.record_kind;
  assign load_rise = state == STREAM_LIVE && bound.kind inside {BOUND_WATERMARK, BOUND_STALL} &&
                     load.kind inside {BOUND_WATERMARK, BOUND_STALL, BOUND_RECORD};

  // Reload every cycle from the bank. The bound is held in three copies and
  // read through their vote.
  always_comb begin
    taken = fast ? fast_value : '0;
    if (drop) begin
      held = '0;
    end else begin
      held            = load;
      held.stay       = load_stay;
      held.rise       = load_rise;
      held.same_upper = upper_same;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    merge_hold #(.WIDTH($bits(bound_t))) copy (
      .clk   (clk),
      .rst   (rst),
      .take  (released),
      .taken (taken),
      .held  (held),
      .q     (bound_copy[k])
    );
  end

  tmr_vote #(.WIDTH($bits(bound_t))) vote (
    .a(bound_copy[0]), .b(bound_copy[1]), .c(bound_copy[2]), .voted(bound)
  );

  // range start for the merge GAP of a closed stream
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gap_start        <= '0;
      gap_start_parity <= '0;
    end else if (close_at_key) begin
      gap_start        <= {bound.upper[7:0], bound.low};
      gap_start_parity <= byte_parity32({bound.upper[7:0], bound.low});
    end else if (close_at_release) begin
      gap_start        <= steer.release_key[34:3];
      gap_start_parity <= byte_parity32(steer.release_key[34:3]);
    end
  end

  // Offer the record of this bound, with its parity assembled from parts. A
  // bank word that turned uncorrectable after its bound was loaded leaves
  // marked.
  always_comb begin
    unique case (bound.kind)
      BOUND_GAP: begin
        record        = {KIND_GAP, CORE, !gap_start_sound, bound.low, gap_start};
        record_parity = {^{KIND_GAP, CORE, !gap_start_sound}, bound.key_parity[2:0],
                         byte_parity32(gap_start)};
      end
      BOUND_STALL: begin
        record        = {KIND_OPEN_GAP, CORE, 1'b0, bound.low, CAUSE_STALL, 28'd0};
        record_parity = {^{KIND_OPEN_GAP, CORE}, bound.key_parity[2:0], ^CAUSE_STALL, 3'b000};
      end
      BOUND_BAD_WORD: begin
        record        = {KIND_OPEN_GAP, CORE, 1'b1, bound.low, CAUSE_BANK_UNCORRECTABLE, 28'd0};
        record_parity = {!(^{KIND_OPEN_GAP, CORE}), bound.key_parity[2:0], ^CAUSE_BANK_UNCORRECTABLE,
                         3'b000};
      end
      default: begin
        record        = {head_record[63:57], head_record[56] || head_status == ECC_UNCORRECTABLE,
                         bound.low, head_record[31:0]};
        record_parity = {^{head_record[63:57], head_record[56] || head_status == ECC_UNCORRECTABLE},
                         bound.key_parity[2:0], byte_parity32(head_record[31:0])};
      end
    endcase
  end

  assign timebase        = {KIND_TIMEBASE, CORE, 1'b0, bound.low, 8'd0, bound.upper};
  assign timebase_parity = {^{KIND_TIMEBASE, CORE}, bound.key_parity[2:0], 1'b0, bound.key_parity[5:3]};
  assign offer           = (steer.timebase_due || !bound.same_upper) ? timebase : record;
  assign offer_parity    = (steer.timebase_due || !bound.same_upper) ? timebase_parity : record_parity;

  // facts
  assign fact.kind            = bound.kind;
  assign fact.keyed           = is_key(bound.kind);
  assign fact.below           = bound.below;
  assign fact.bad_word        = bound.bad_word;
  assign fact.record_kind     = bound.record_kind;
  assign fact.key             = {bound.upper, bound.low};
  assign fact.next_low        = next_time;
  assign fact.fast            = fast;
  assign fact.stay            = bound.stay;
  assign fact.rise            = bound.rise;
  assign fact.same_upper      = bound.same_upper;
  assign fact.watermark_still = stays_watermark;

endmodule
