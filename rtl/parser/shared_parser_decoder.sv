// Shared parser packet decoder with per-core state
module shared_parser_decoder
  import eltanin_pkg::*;
  import parser_pkg::*;
#(
  parameter int CORES = 8
) (
  input  logic                         clk,
  input  logic                         rst,

  input  group_t                       group,
  input  logic [2:0]                   group_core,
  input  logic [2:0][2:0]              group_core_copy,

  // decode domain left reset in a running capture, one pulse per state copy
  input  logic [2:0]                   resume,
  input  logic [CORES-1:0]             core_enable,

  input  logic [CORES-1:0][12:0]       bank_free,
  output logic [CORES-1:0][2:0]        wr_count,
  output logic [CORES-1:0][3:0][63:0]  wr_record,
  output logic [CORES-1:0][3:0][7:0]   wr_parity,
  output logic [CORES-1:0][47:0]       wm_in,
  output logic [CORES-1:0][5:0]        wm_in_parity,
  output logic [CORES-1:0]             wm_in_valid,
  output logic [2:0]                   control_mismatch,
  output logic [2:0]                   state_mismatch,
  output logic [2:0]                   time_mismatch
);

  localparam int FREE_CLOSE  = 12;

  // triplicated core tags of the decode and place stages
  typedef struct packed {
    logic [2:0] decoded;
    logic [2:0] placed;
  } tag_t;

  tag_t tag_q [3];
  tag_t tag_voted [3];
  tag_t tag;
  assign tag = tag_voted[0];

  for (genvar c = 0; c < 3; c++) begin : gen_copy_tag
    tmr_reg #(.WIDTH($bits(tag_t)), .REPORT_MISMATCH(c == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (tag_q[(c + 1) % 3]),
      .copy_b   (tag_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     ({group_core_copy[c], tag_voted[c].decoded}),
      .q        (tag_q[c]),
      .voted    (tag_voted[c]),
      .mismatch (control_mismatch[c])
    );
  end

  // running timestamp and address of every core, taken as if every packet were accepted (upper
  // timestamp bytes triplicated, the rest with byte parity). They drift while the stream is closed,
  // which is harmless because it reopens only through a SYNC and a full TIMESTAMP, and these replace
  // every byte. For the same reason they need no reset.
  logic [2:0][8:0]            stamp_low;
  logic [3:0][8:0]            address;
  logic [2:0][8:0]            stamp_high_q [3];
  logic [2:0][8:0]            stamp_high_voted [3];
  logic [2:0][8:0]            stamp_high_next [3];
  logic [2:0][8:0]            stamp_high;

  assign stamp_high = stamp_high_voted[0];

  // payload bytes of each slot, padded to six
  logic [2:0][5:0][8:0] payload;
  always_comb begin
    payload = '0;
    for (int m = 0; m < 6; m++) payload[0][m] = group.first[m];
    for (int m = 0; m < 4; m++) payload[1][m] = group.second[m];
    for (int m = 0; m < 2; m++) payload[2][m] = group.third[m];
  end

  // replace low bytes in three steps and compare each step with the one before, side by side
  logic [3:0][5:0][8:0] stamp_at;
  logic [3:0][3:0][8:0] address_at;
  logic [2:0]           backward;
  logic [2:0]           crosses;

  always_comb begin
    logic [5:0][8:0] stamp;
    logic [3:0][8:0] value;
    stamp         = {stamp_high, stamp_low};
    value         = address;
    stamp_at[0]   = stamp;
    address_at[0] = value;
    for (int k = 0; k < 3; k++) begin
      if (group.packets[k] && group.kind[k] == PACKET_TIMESTAMP) begin
        for (int b = 0; b < 6; b++)
          if (3'(b) < group.size[k]) stamp[b] = payload[k][b];
      end
      if (group.packets[k] && group.kind[k] == PACKET_ADDRESS) begin
        for (int b = 0; b < 4; b++)
          if (3'(b) < group.size[k]) value[b] = payload[k][b];
      end
      if (k == 0 && group.packets[0] && group.kind[0] == PACKET_SYNC) begin
        for (int b = 0; b < 4; b++) value[b] = group.first[b + 3];
      end
      stamp_at[k + 1]   = stamp;
      address_at[k + 1] = value;
    end
  end

  // only the bytes a slot can replace take part in its compare
  function automatic logic stamp_below(input logic [5:0][8:0] next, input logic [5:0][8:0] last, input int bytes);
    logic [47:0] next_value;
    logic [47:0] last_value;
    logic        parity_ok;
    next_value = '0;
    last_value = '0;
    parity_ok  = 1'b1;
    for (int b = 0; b < 6; b++) begin
      if (b < bytes) begin
        next_value[8*b +: 8] = next[b][7:0];
        last_value[8*b +: 8] = last[b][7:0];
        // withhold the ordering check on a byte that fails parity
        if (^next[b] || ^last[b]) parity_ok = 1'b0;
      end
    end
    return parity_ok && next_value < last_value;
  endfunction

  always_comb begin
    backward[0] = stamp_below(stamp_at[1], stamp_at[0], 6);
    backward[1] = stamp_below(stamp_at[2], stamp_at[1], 4);
    backward[2] = stamp_below(stamp_at[3], stamp_at[2], 2);
    for (int k = 0; k < 3; k++)
      crosses[k] = {stamp_at[k + 1][5][7:0], stamp_at[k + 1][4][7:0], stamp_at[k + 1][3][7:0]} !=
                   {stamp_at[k][5][7:0], stamp_at[k][4][7:0], stamp_at[k][3][7:0]};
  end

  shared_parser_store #(.WIDTH(63), .ENTRIES(CORES), .RESET(1'b0)) running (
    .clk         (clk),
    .rst         (rst),
    .write       (1'b1),
    .write_index (group_core),
    .write_value ({stamp_at[3][2:0], address_at[3]}),
    .read_index  (group_core),
    .read_value  ({stamp_low, address})
  );

  // Each copy of the upper timestamp bytes replaces them from its own vote, so that no replacement
  // LUT feeds two copies.
  for (genvar c = 0; c < 3; c++) begin : gen_copy_time
    always_comb begin
      stamp_high_next[c] = stamp_high_voted[c];
      for (int k = 0; k < 3; k++)
        if (group.packets[k] && group.kind[k] == PACKET_TIMESTAMP)
          for (int b = 3; b < 6; b++)
            if (3'(b) < group.size[k]) stamp_high_next[c][b - 3] = payload[k][b];
    end

    shared_parser_store_copy #(.WIDTH(27), .ENTRIES(CORES), .REPORT_MISMATCH(c == 0)) copy (
      .clk         (clk),
      .write       (1'b1),
      .write_index (group_core_copy[c]),
      .next        (stamp_high_next[c]),
      .read_index  (group_core_copy[c]),
      .copy_a      (stamp_high_q[(c + 1) % 3]),
      .copy_b      (stamp_high_q[(c + 2) % 3]),
      .q           (stamp_high_q[c]),
      .voted       (stamp_high_voted[c]),
      .mismatch    (time_mismatch[c])
    );
  end

  // decoded group towards the record stage
  logic                 decoded_close;
  logic [3:0]           decoded_cause;
  logic [2:0]           decoded_packets;
  logic [2:0][2:0]      decoded_kind;
  logic [2:0]           decoded_backward;
  logic [2:0]           decoded_crosses;
  logic [3:0][5:0][8:0] decoded_stamp;
  logic [2:0][3:0][8:0] decoded_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decoded_close   <= 1'b0;
      decoded_packets <= '0;
    end else begin
      decoded_close   <= group.close;
      decoded_packets <= group.packets;
    end
  end

  always_ff @(posedge clk) begin
    decoded_cause    <= group.cause;
    decoded_kind     <= group.kind;
    decoded_backward <= backward;
    decoded_crosses  <= crosses;
    decoded_stamp    <= stamp_at;
    for (int k = 0; k < 3; k++) decoded_address[k] <= address_at[k + 1];
  end

  // triplicated stream state
  typedef struct packed {
    logic live;
    logic gap_open;
    logic bank_closed;
    logic sync_pending;
    logic timebase_pending;
    logic range_lost;
  } state_t;

  localparam state_t STATE_RESET = '0;

  localparam int STATE_BITS = $bits(state_t);

  // each copy holds the state of every core and reads its own core tag
  logic [CORES-1:0][STATE_BITS-1:0] state_q [3];
  logic [CORES-1:0][STATE_BITS-1:0] state_voted [3];
  logic [CORES-1:0][STATE_BITS-1:0] state_next [3];
  state_t                           state_now [3];
  logic [2:0]                       entry_mismatch;
  logic [2:0]                       table_mismatch;
  state_t                           state_new [3];

  // range start of the open gap of every core, with byte parity
  logic [3:0][8:0]            gap_start;
  logic [3:0][8:0]            gap_start_new;

  // Decide the bank's state a cycle ahead, for the group about to be decoded, so that the bank's free
  // count stays out of the loop that picks the records. The group in the decode stage is taken to
  // write 4 records, since its own count is only known at the end of the cycle.
  logic        bank_low;
  logic        bank_open;
  logic        bank_low_next;
  logic        bank_open_next;
  logic [2:0]  placed_count;
  logic [12:0] group_free;
  logic [3:0]  group_in_flight;

  always_comb begin
    group_free      = bank_free[group_core];
    group_in_flight = 4'(wr_count[group_core]) + (tag.placed == group_core ? 4'(placed_count) : 4'd0) +
                      (tag.decoded == group_core ? 4'd4 : 4'd0);
    bank_low_next   = group_free < 13'(FREE_CLOSE) + 13'(group_in_flight);
    bank_open_next  = group_free >= 13'd1024 + 13'(group_in_flight);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_low  <= 1'b0;
      bank_open <= 1'b1;
    end else begin
      bank_low  <= bank_low_next;
      bank_open <= bank_open_next;
    end
  end

  // records of each event: 0 is a bank-full or requested close, 1..3 the slots
  typedef struct packed {
    state_t          state;
    logic [3:0]      emit_timebase;
    logic [3:0]      emit_gap;
    logic [3:0]      emit_main;
    logic [3:0][3:0] main_kind;
    logic [3:0][3:0] main_cause;
    logic [3:0][1:0] event_stamp;
    logic            gap_update;
    logic [1:0]      gap_from;
  } outcome_t;

  function automatic outcome_t advance(input state_t current, input logic closing,
                                       input logic [3:0] cause_in, input logic [2:0] packets,
                                       input logic [2:0][2:0] kinds, input logic [2:0] backwards,
                                       input logic [2:0] crossings, input logic low,
                                       input logic open);
    outcome_t        result;
    state_t          now;
    logic [3:0]      timebase;
    logic [3:0]      gap;
    logic [3:0]      main;
    logic [3:0][3:0] record_kind;
    logic [3:0][3:0] open_cause;
    logic [3:0][1:0] stamp_of;
    logic            gap_taken;
    logic [1:0]      gap_slot;
    now = current;
    gap_taken = 1'b0;
    gap_slot = 2'd0;
    timebase = '0;
    gap = '0;
    main = '0;
    record_kind = '0;
    open_cause = '0;
    stamp_of = {2'd3, 2'd2, 2'd1, 2'd0};

    // close on a nearly full bank ahead of the whole group
    if ((closing || packets != '0) && now.live && low) begin
      timebase[0] = now.timebase_pending;
      main[0] = 1'b1;
      record_kind[0] = KIND_OPEN_GAP;
      open_cause[0] = CAUSE_BANK_FULL;
      now.live = 1'b0;
      now.gap_open = 1'b1;
      now.bank_closed = 1'b1;
      now.timebase_pending = 1'b0;
      gap_taken = 1'b1;
      gap_slot = 2'd0;
    end

    if (closing) begin
      if (now.live) begin
        timebase[0] = now.timebase_pending;
        main[0] = 1'b1;
        record_kind[0] = KIND_OPEN_GAP;
        open_cause[0] = cause_in;
        now.live = 1'b0;
        now.gap_open = 1'b1;
        now.timebase_pending = 1'b0;
        gap_taken = 1'b1;
        gap_slot = 2'd0;
      end
      now.sync_pending = 1'b0;
    end

    for (int k = 0; k < 3; k++) begin
      logic       close;
      logic [3:0] cause;
      close = 1'b0;
      cause = CAUSE_DECODE_ERROR;
      if (packets[k]) begin
        case (kinds[k])
          PACKET_ADDRESS: begin
            if (now.live) begin
              timebase[k + 1] = now.timebase_pending;
              main[k + 1] = 1'b1;
              record_kind[k + 1] = KIND_ADDRESS;
              now.timebase_pending = 1'b0;
            end
          end

          PACKET_TIMESTAMP: begin
            if (now.sync_pending) begin
              now.sync_pending = 1'b0;
              if (now.live) begin
                if (backwards[k]) begin
                  close = 1'b1;
                end else begin
                  timebase[k + 1] = 1'b1;
                  main[k + 1] = 1'b1;
                  record_kind[k + 1] = KIND_SYNC;
                  now.timebase_pending = 1'b0;
                end
              end else if (!now.bank_closed || open) begin
                timebase[k + 1] = 1'b1;
                gap[k + 1] = now.gap_open;
                main[k + 1] = 1'b1;
                record_kind[k + 1] = KIND_SYNC;
                now.live = 1'b1;
                now.gap_open = 1'b0;
                now.range_lost = 1'b0;
                now.bank_closed = 1'b0;
                now.timebase_pending = 1'b0;
              end
            end else if (now.live) begin
              if (backwards[k]) close = 1'b1;
              else if (crossings[k]) now.timebase_pending = 1'b1;
            end
          end

          PACKET_SYNC: now.sync_pending = 1'b1;

          PACKET_OVERFLOW: begin
            close = now.live;
            cause = CAUSE_OVERFLOW;
          end

          PACKET_ERROR: begin
            close            = now.live;
            now.sync_pending = 1'b0;
          end

          default: ;
        endcase
      end

      // a close keeps the last accepted timestamp as the gap key
      if (close) begin
        timebase[k + 1] = now.timebase_pending;
        main[k + 1] = 1'b1;
        record_kind[k + 1] = KIND_OPEN_GAP;
        open_cause[k + 1] = cause;
        stamp_of[k + 1] = 2'(k);
        now.live = 1'b0;
        now.gap_open = 1'b1;
        now.timebase_pending = 1'b0;
        gap_taken = 1'b1;
        gap_slot = 2'(k);
      end
    end

    result.state         = now;
    result.emit_timebase = timebase;
    result.emit_gap      = gap;
    result.emit_main     = main;
    result.main_kind     = record_kind;
    result.main_cause    = open_cause;
    result.event_stamp   = stamp_of;
    result.gap_update    = gap_taken;
    result.gap_from      = gap_slot;
    return result;
  endfunction

  // the records come from copy 0's outcome, and every copy takes its next state from its own
  outcome_t outcome;
  logic [3:0]      emit_timebase;
  logic [3:0]      emit_gap;
  logic [3:0]      emit_main;
  logic [3:0][3:0] main_kind;
  logic [3:0][3:0] main_cause;
  logic [3:0][1:0] event_stamp;

  always_comb begin
    outcome       = advance(state_now[0], decoded_close, decoded_cause, decoded_packets, decoded_kind,
                            decoded_backward, decoded_crosses, bank_low, bank_open);
    emit_timebase = outcome.emit_timebase;
    emit_gap      = outcome.emit_gap;
    emit_main     = outcome.emit_main;
    main_kind     = outcome.main_kind;
    main_cause    = outcome.main_cause;
    event_stamp   = outcome.event_stamp;
    gap_start_new = outcome.gap_update ? decoded_stamp[outcome.gap_from][3:0] : gap_start;
  end


  // hold the records of each event for a cycle before they are placed
  logic [3:0]           placed_timebase;
  logic [3:0]           placed_gap;
  logic [3:0]           placed_main;
  logic [3:0][3:0]      placed_kind;
  logic [3:0][3:0]      placed_cause;
  logic [3:0][1:0]      placed_event;
  logic [3:0][5:0][8:0] placed_stamp;
  logic [3:0][5:0][8:0] placed_stamp_spare;
  logic [3:0][5:0][8:0] placed_time;
  logic [2:0][3:0][8:0] placed_address;
  logic [3:0][8:0]      placed_gap_start;
  logic                 placed_range_lost;
  logic                 placed_live;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      placed_timebase <= '0;
      placed_gap      <= '0;
      placed_main     <= '0;
      placed_live     <= 1'b0;
      placed_count    <= '0;
    end else begin
      placed_timebase <= emit_timebase;
      placed_gap      <= emit_gap;
      placed_main     <= emit_main;
      placed_live     <= outcome.state.live;
      placed_count    <= 3'($countones({emit_timebase, emit_gap, emit_main}));
    end
  end

  always_ff @(posedge clk) begin
    placed_kind    <= main_kind;
    placed_cause   <= main_cause;
    placed_event   <= event_stamp;
    placed_stamp   <= decoded_stamp;
    placed_address <= decoded_address;
    // a group may resume and close again, so its GAP takes the range start from before the group
    placed_gap_start <= gap_start;
    placed_range_lost <= state_now[0].range_lost;
  end

  shared_parser_spare #(.WIDTH($bits(placed_stamp))) stamp_spare (
    .clk  (clk),
    .load (1'b1),
    .d    (decoded_stamp),
    .q    (placed_stamp_spare)
  );

  // The placed timestamps key the records and the TIMEBASE payloads, which the merge orders by, so
  // a mark alone would not keep the order. Each byte is taken from a second register when its
  // parity fails. A byte that failed its parity before this stage fails in both and is marked.
  always_comb
    for (int e = 0; e < 4; e++)
      for (int b = 0; b < 6; b++)
        placed_time[e][b] = ^placed_stamp[e][b] ? placed_stamp_spare[e][b] : placed_stamp[e][b];

  // place the records of each event into the four write slots, in order, as selects per slot
  localparam logic [1:0] ROLE_ADDRESS  = 2'd0;
  localparam logic [1:0] ROLE_TIMEBASE = 2'd1;
  localparam logic [1:0] ROLE_GAP      = 2'd2;
  localparam logic [1:0] ROLE_OPEN_GAP = 2'd3;

  logic [2:0]      record_count;
  logic [3:0][3:0] slot_kind;
  logic [3:0][1:0] slot_role;
  logic [3:0][1:0] slot_stamp;
  logic [3:0][1:0] slot_address;
  logic [3:0][3:0] slot_cause;

  always_comb begin
    logic [2:0] base;
    slot_kind    = '0;
    slot_role    = '0;
    slot_stamp   = '0;
    slot_address = '0;
    slot_cause   = '0;
    base         = 3'd0;
    for (int e = 0; e < 4; e++) begin
      logic [2:0] first_gap;
      logic [2:0] first_main;
      first_gap  = base + 3'(placed_timebase[e]);
      first_main = first_gap + 3'(placed_gap[e]);
      for (int r = 0; r < 4; r++) begin
        if ((placed_timebase[e] && 3'(r) == base) || (placed_gap[e] && 3'(r) == first_gap) ||
            (placed_main[e] && 3'(r) == first_main)) begin
          slot_stamp[r]   = placed_event[e];
          slot_address[r] = 2'(e == 0 ? 0 : e - 1);
          slot_cause[r]   = placed_cause[e];
        end
        if (placed_timebase[e] && 3'(r) == base) begin
          slot_kind[r] = KIND_TIMEBASE;
          slot_role[r] = ROLE_TIMEBASE;
        end
        if (placed_gap[e] && 3'(r) == first_gap) begin
          slot_kind[r] = KIND_GAP;
          slot_role[r] = ROLE_GAP;
        end
        if (placed_main[e] && 3'(r) == first_main) begin
          slot_kind[r] = placed_kind[e];
          slot_role[r] = placed_kind[e] == KIND_OPEN_GAP ? ROLE_OPEN_GAP : ROLE_ADDRESS;
        end
      end
      base = first_main + 3'(placed_main[e]);
    end
    record_count = base;
  end

  // build each slot's record from its selects; slots past the count are left as they fall
  logic [3:0][63:0] records;
  logic [3:0][7:0]  records_parity;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [5:0][8:0] stamp;
      logic [3:0][8:0] body;
      stamp = placed_time[slot_stamp[r]];
      case (slot_role[r])
        ROLE_TIMEBASE: body = {9'd0, stamp[5], stamp[4], stamp[3]};
        ROLE_GAP:      body = placed_range_lost ? '0 : placed_gap_start;
        ROLE_OPEN_GAP: body = {{^slot_cause[r], slot_cause[r], 4'h0}, 27'd0};
        default:       body = placed_address[slot_address[r]];
      endcase
      records[r] = {slot_kind[r], tag.placed, 1'b0, stamp[2][7:0], stamp[1][7:0], stamp[0][7:0],
                    body[3][7:0], body[2][7:0], body[1][7:0], body[0][7:0]};
      records_parity[r] = {^{slot_kind[r], tag.placed}, stamp[2][8], stamp[1][8], stamp[0][8],
                           body[3][8], body[2][8], body[1][8], body[0][8]};
    end
  end

  shared_parser_store #(.WIDTH(36), .ENTRIES(CORES), .RESET(1'b0)) gap (
    .clk         (clk),
    .rst         (rst),
    .write       (1'b1),
    .write_index (tag.decoded),
    .write_value (gap_start_new),
    .read_index  (tag.decoded),
    .read_value  (gap_start)
  );

  // bank write ports and watermarks; the records go to every bank and the count to one
  logic [3:0][63:0] written_record;
  logic [3:0][7:0]  written_parity;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_count    <= '0;
      wm_in_valid <= '0;
    end else begin
      for (int p = 0; p < CORES; p++) begin
        wr_count[p] <= tag.placed == 3'(p) ? record_count : 3'd0;
        if (tag.placed == 3'(p)) wm_in_valid[p] <= placed_live;
      end
    end
  end

  always_ff @(posedge clk) begin
    written_record <= records;
    written_parity <= records_parity;
    for (int p = 0; p < CORES; p++) begin
      if (tag.placed == 3'(p)) begin
        for (int b = 0; b < 6; b++) begin
          wm_in[p][8*b +: 8] <= placed_time[3][b][7:0];
          wm_in_parity[p][b] <= placed_time[3][b][8];
        end
      end
    end
  end

  assign wr_record = {CORES{written_record}};
  assign wr_parity = {CORES{written_parity}};

  // Read the state of the group's core a cycle ahead, from the decode stage's result when the two
  // groups share a core, so that the state loop starts at a register and not at a table read.
  logic [STATE_BITS-1:0] entry_q [3];
  logic [STATE_BITS-1:0] entry_voted [3];
  logic [STATE_BITS-1:0] entry_next [3];

  for (genvar c = 0; c < 3; c++) begin : gen_copy_entry
    // The gap that a decode reset opens is written into the table in this
    // same cycle, so the state read ahead must take it too.
    always_comb begin
      state_t entry;
      entry = state_t'(group_core_copy[c] == tag_voted[c].decoded ? STATE_BITS'(state_new[c])
                                                                  : state_voted[c][group_core_copy[c]]);
      if (resume[c] && core_enable[group_core_copy[c]] && !entry.live) begin
        entry.gap_open   = 1'b1;
        entry.range_lost = 1'b1;
      end
      entry_next[c] = STATE_BITS'(entry);
    end

    tmr_reg #(.WIDTH(STATE_BITS), .RESET_VALUE(STATE_RESET), .REPORT_MISMATCH(c == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (entry_q[(c + 1) % 3]),
      .copy_b   (entry_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (entry_next[c]),
      .q        (entry_q[c]),
      .voted    (entry_voted[c]),
      .mismatch (entry_mismatch[c])
    );
  end

  assign state_mismatch = table_mismatch | entry_mismatch;

  // triplicated stream state of every core
  for (genvar c = 0; c < 3; c++) begin : gen_copy_state
    /* verilator lint_off UNUSEDSIGNAL */
    outcome_t copy_outcome;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      state_now[c]  = state_t'(entry_voted[c]);
      copy_outcome  = advance(state_now[c], decoded_close, decoded_cause, decoded_packets, decoded_kind,
                              decoded_backward, decoded_crosses, bank_low, bank_open);
      state_new[c]  = copy_outcome.state;
      state_next[c] = state_voted[c];
      state_next[c][tag_voted[c].decoded] = state_new[c];

      // open a gap without a range start on every enabled stream
      // The decode reset has cleared the last timestamp, so the GAP at the
      // first SYNC carries range start 0, as the merge's own GAP does.
      for (int p = 0; p < CORES; p++) begin
        state_t held;
        held = state_t'(state_next[c][p]);
        if (resume[c] && core_enable[p] && !held.live) begin
          held.gap_open   = 1'b1;
          held.range_lost = 1'b1;
        end
        state_next[c][p] = held;
      end
    end

    tmr_reg #(.WIDTH(CORES * STATE_BITS), .RESET_VALUE({CORES{STATE_RESET}}), .REPORT_MISMATCH(c == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (state_q[(c + 1) % 3]),
      .copy_b   (state_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (state_next[c]),
      .q        (state_q[c]),
      .voted    (state_voted[c]),
      .mismatch (table_mismatch[c])
    );
  end

endmodule
