// Stream parser packet decoder
module parser_decoder
  import eltanin_pkg::*;
  import parser_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 group_valid,
  input  logic [15:0][7:0]     group_bytes,
  input  logic [15:0]          group_parity,
  input  logic [3:0]           packet_valid,
  input  logic [3:0][2:0]      packet_position,
  input  logic [3:0][3:0]      packet_type,
  input  logic [3:0][2:0]      packet_size,
  input  logic [3:0]           group_cause,
  output logic                 hold,

  input  logic [12:0]          bank_free,
  output logic [2:0]           wr_count,
  output logic [3:0][63:0]     wr_record,
  output logic [3:0][7:0]      wr_parity,
  output logic [47:0]          wm_in,
  output logic [5:0]           wm_in_parity,
  output logic                 wm_in_valid,
  output logic [2:0]           control_mismatch,
  output logic [2:0]           time_mismatch
);

  localparam logic [2:0]  CORE_ID      = 3'(CORE);
  localparam logic [12:0] FREE_CLOSE   = 13'd12;
  localparam logic [12:0] FREE_RESUME  = 13'd1024;

  // extracted group: payload bytes 1..7 of each packet
  typedef struct packed {
    logic [3:0]           packets;
    logic [3:0][3:0]      kinds;
    logic [3:0][2:0]      sizes;
    logic [3:0]           cause;
    logic [3:0][6:0][7:0] payload;
    logic [3:0][6:0]      payload_parity;
  } group_t;

  logic   extracted_valid;
  group_t extracted;
  group_t rest;
  group_t group;
  logic   packets_valid;

  logic [6:0][7:0][7:0] choice_byte;
  logic [6:0][7:0]      choice_parity;

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      for (int p = 0; p < 8; p++) begin
        choice_byte[m][p]   = group_bytes[m + p + 1];
        choice_parity[m][p] = group_parity[m + p + 1];
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        extracted_valid <= 1'b0;
    else if (!hold) extracted_valid <= group_valid;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      extracted.packets <= packet_valid;
      extracted.kinds   <= packet_type;
      extracted.sizes   <= packet_size;
      extracted.cause   <= group_cause;
      // headers sit in bytes 0..7, so each payload byte is an eight-way choice
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 7; m++) begin
          extracted.payload[k][m]        <= choice_byte[m][packet_position[k]];
          extracted.payload_parity[k][m] <= choice_parity[m][packet_position[k]];
        end
      end
    end
  end

  // keep a split group aside, since the extracted one moves on in the cycle the split is found
  always_ff @(posedge clk) begin
    if (!hold) rest <= extracted;
  end

  assign group         = hold ? rest : extracted;
  assign packets_valid = hold | extracted_valid;

  // triplicated stream state
  typedef struct packed {
    logic       live;
    logic       gap_open;
    logic       bank_closed;
    logic       sync_pending;
    logic       timebase_pending;
    logic [3:0] done;
    logic       busy;
  } state_t;

  state_t state_q [3];
  state_t state_voted [3];
  state_t state_next [3];
  state_t state;
  state_t state_new;
  assign state = state_voted[0];
  assign hold  = state.busy;

  // upper timestamp bits with their byte parity, triplicated
  logic [26:0] high_q [3];
  logic [26:0] high_voted [3];
  logic [26:0] high_next [3];
  logic        high_load;
  logic [26:0] high_new;

  // datapath registers with byte parity
  logic [23:0] time_low;
  logic [2:0]  time_low_parity;
  logic [31:0] address;
  logic [3:0]  address_parity;
  logic [31:0] gap_start;
  logic [3:0]  gap_start_parity;

  logic [23:0] time_low_new;
  logic [2:0]  time_low_parity_new;
  logic [31:0] address_new;
  logic [3:0]  address_parity_new;
  logic [31:0] gap_start_new;
  logic [3:0]  gap_start_parity_new;

  logic [12:0] free_now;
  assign free_now = bank_free - 13'(wr_count);

  logic [2:0]            record_count;

  // per packet results: which of TIMEBASE, GAP or OPEN_GAP, ADDRESS or SYNC it writes
  logic [3:0]            emit_timebase;
  logic [3:0]            emit_gap;
  logic [3:0]            emit_open;
  logic [3:0]            emit_address;
  logic [3:0]            emit_sync;
  logic [3:0][3:0]       emit_cause;
  logic [3:0][47:0]      stamp_at;
  logic [3:0][5:0]       stamp_parity_at;
  logic [3:0][31:0]      address_at;
  logic [3:0][3:0]       address_parity_at;
  logic [3:0][31:0]      gap_at;
  logic [3:0][3:0]       gap_parity_at;

  always_comb begin
    logic        live, gap_open, bank_closed, sync_pending, timebase_pending, stop;
    logic [3:0]  done;
    logic [47:0] stamp;
    logic [5:0]  stamp_parity;
    logic [31:0] addr;
    logic [3:0]  addr_parity;
    logic [31:0] gap;
    logic [3:0]  gap_parity;
    logic [2:0]  used;
    logic        bank_full;

    live             = state.live;
    gap_open         = state.gap_open;
    bank_closed      = state.bank_closed;
    sync_pending     = state.sync_pending;
    timebase_pending = state.timebase_pending;
    done             = state.done;
    stamp            = {high_voted[0][23:0], time_low};
    stamp_parity     = {high_voted[0][26:24], time_low_parity};
    addr             = address;
    addr_parity      = address_parity;
    gap              = gap_start;
    gap_parity       = gap_start_parity;
    used             = 3'd0;
    stop             = !packets_valid;

    emit_timebase     = '0;
    emit_gap          = '0;
    emit_open         = '0;
    emit_address      = '0;
    emit_sync         = '0;
    emit_cause        = '0;

    // close on a nearly full bank before anything else of the group, in packet 0's place
    bank_full = packets_valid && live && free_now < FREE_CLOSE;
    if (bank_full) begin
      emit_timebase[0] = timebase_pending;
      emit_open[0]     = 1'b1;
      emit_cause[0]    = CAUSE_BANK_FULL;
      live             = 1'b0;
      gap_open         = 1'b1;
      bank_closed      = 1'b1;
      timebase_pending = 1'b0;
      gap              = stamp[31:0];
      gap_parity       = stamp_parity[3:0];
      stop             = 1'b1;
    end

    for (int k = 0; k < 4; k++) begin
      logic        n_live, n_gap_open, n_bank_closed, n_sync_pending, n_timebase_pending;
      logic [47:0] n_stamp;
      logic [5:0]  n_stamp_parity;
      logic [31:0] n_addr;
      logic [3:0]  n_addr_parity;
      logic        close;
      logic [3:0]  close_cause;
      logic        backward;
      logic        compare_ok;
      logic        e_timebase, e_gap, e_address, e_sync;
      logic [2:0]  count;

      n_live             = live;
      n_gap_open         = gap_open;
      n_bank_closed      = bank_closed;
      n_sync_pending     = sync_pending;
      n_timebase_pending = timebase_pending;
      n_stamp            = stamp;
      n_stamp_parity     = stamp_parity;
      n_addr             = addr;
      n_addr_parity      = addr_parity;
      close              = 1'b0;
      close_cause        = CAUSE_DECODE_ERROR;
      backward           = 1'b0;
      compare_ok         = 1'b1;
      e_timebase         = 1'b0;
      e_gap              = 1'b0;
      e_address          = 1'b0;
      e_sync             = 1'b0;
      count              = 3'd0;

      if (!stop && group.packets[k] && !done[k]) begin
        case (group.kinds[k])
          TYPE_ADDRESS: begin
            if (live) begin
              for (int b = 0; b < 4; b++) begin
                if (3'(b) < group.sizes[k]) begin
                  n_addr[8*b +: 8] = group.payload[k][b];
                  n_addr_parity[b] = group.payload_parity[k][b];
                end
              end
              e_timebase         = timebase_pending;
              e_address          = 1'b1;
              n_timebase_pending = 1'b0;
            end
          end

          TYPE_TIMESTAMP: begin
            for (int b = 0; b < 6; b++) begin
              if (3'(b) < group.sizes[k]) begin
                n_stamp[8*b +: 8] = group.payload[k][b];
                n_stamp_parity[b] = group.payload_parity[k][b];
                // withhold the ordering check on a byte that fails parity
                if (^group.payload[k][b] != group.payload_parity[k][b] || ^stamp[8*b +: 8] != stamp_parity[b])
                  compare_ok = 1'b0;
              end
            end
            backward = compare_ok && n_stamp < stamp;
            if (sync_pending) begin
              n_sync_pending = 1'b0;
              if (live) begin
                if (backward) begin
                  close = 1'b1;
                end else begin
                  e_timebase         = 1'b1;
                  e_sync             = 1'b1;
                  n_timebase_pending = 1'b0;
                end
              end else if (!bank_closed || free_now >= FREE_RESUME) begin
                e_timebase         = 1'b1;
                e_gap              = gap_open;
                e_sync             = 1'b1;
                n_live             = 1'b1;
                n_gap_open         = 1'b0;
                n_bank_closed      = 1'b0;
                n_timebase_pending = 1'b0;
              end else begin
                n_stamp        = stamp;
                n_stamp_parity = stamp_parity;
              end
            end else if (live) begin
              if (backward) begin
                close = 1'b1;
              end else if (n_stamp[47:24] != stamp[47:24]) begin
                n_timebase_pending = 1'b1;
              end
            end else begin
              n_stamp        = stamp;
              n_stamp_parity = stamp_parity;
            end
          end

          TYPE_SYNC: begin
            for (int b = 0; b < 4; b++) begin
              n_addr[8*b +: 8] = group.payload[k][b + 3];
              n_addr_parity[b] = group.payload_parity[k][b + 3];
            end
            n_sync_pending = 1'b1;
          end

          TYPE_OVERFLOW: begin
            close       = live;
            close_cause = CAUSE_OVERFLOW;
          end

          TYPE_ERROR: begin
            close          = live;
            n_sync_pending = 1'b0;
          end

          TYPE_CLOSE: begin
            close          = live;
            close_cause    = group.cause;
            n_sync_pending = 1'b0;
          end

          default: ;
        endcase

        // a close keeps the last good timestamp as the gap key
        if (close) begin
          e_timebase         = timebase_pending;
          e_sync             = 1'b0;
          n_live             = 1'b0;
          n_gap_open         = 1'b1;
          n_timebase_pending = 1'b0;
          n_stamp            = stamp;
          n_stamp_parity     = stamp_parity;
        end

        count = 3'(e_timebase) + 3'(e_gap) + 3'(close) + 3'(e_address) + 3'(e_sync);
        if (4'(used) + 4'(count) > 4'd4) begin
          stop = 1'b1;
        end else begin
          emit_timebase[k] = e_timebase;
          emit_gap[k]      = e_gap;
          emit_open[k]     = close;
          emit_address[k]  = e_address;
          emit_sync[k]     = e_sync;
          emit_cause[k]    = close_cause;
          used             = used + count;
          live             = n_live;
          gap_open         = n_gap_open;
          bank_closed      = n_bank_closed;
          sync_pending     = n_sync_pending;
          timebase_pending = n_timebase_pending;
          stamp            = n_stamp;
          stamp_parity     = n_stamp_parity;
          addr             = n_addr;
          addr_parity      = n_addr_parity;
          if (close) begin
            gap        = stamp[31:0];
            gap_parity = stamp_parity[3:0];
          end
          done[k]          = 1'b1;
        end
      end

      stamp_at[k]          = stamp;
      stamp_parity_at[k]   = stamp_parity;
      address_at[k]        = addr;
      address_parity_at[k] = addr_parity;
      gap_at[k]            = gap;
      gap_parity_at[k]     = gap_parity;
    end

    record_count = used;
    if (bank_full) record_count = 3'(emit_timebase[0]) + 3'd1;

    state_new.live             = live;
    state_new.gap_open         = gap_open;
    state_new.bank_closed      = bank_closed;
    state_new.sync_pending     = sync_pending;
    state_new.timebase_pending = timebase_pending;
    state_new.busy             = packets_valid && ((done & group.packets) != group.packets);
    state_new.done             = state_new.busy ? done : 4'd0;

    high_load            = stamp[47:24] != high_voted[0][23:0] || stamp_parity[5:3] != high_voted[0][26:24];
    high_new             = {stamp_parity[5:3], stamp[47:24]};
    time_low_new         = stamp[23:0];
    time_low_parity_new  = stamp_parity[2:0];
    address_new          = addr;
    address_parity_new   = addr_parity;
    gap_start_new        = gap;
    gap_start_parity_new = gap_parity;
  end

  // place the records of each packet into the four write slots, in packet order
  logic [3:0][63:0] records;
  logic [3:0][7:0]  records_parity;

  always_comb begin
    logic [2:0] base;
    records        = '0;
    records_parity = '0;
    base           = 3'd0;
    for (int k = 0; k < 4; k++) begin
      logic [2:0] count;
      logic [2:0] first_gap, first_main;
      count      = 3'(emit_timebase[k]) + 3'(emit_gap[k]) + 3'(emit_open[k]) +
                   3'(emit_address[k]) + 3'(emit_sync[k]);
      first_gap  = base + 3'(emit_timebase[k]);
      first_main = first_gap + 3'(emit_gap[k]) + 3'(emit_open[k]);
      for (int s = 0; s < 4; s++) begin
        logic [3:0]  kind;
        logic [31:0] body;
        logic [3:0]  body_parity;
        logic        hit;
        hit         = 1'b0;
        kind        = KIND_ADDRESS;
        body        = address_at[k];
        body_parity = address_parity_at[k];
        if (emit_timebase[k] && 3'(s) == base) begin
          hit         = 1'b1;
          kind        = KIND_TIMEBASE;
          body        = {8'h00, stamp_at[k][47:24]};
          body_parity = {1'b0, stamp_parity_at[k][5:3]};
        end
        if (emit_gap[k] && 3'(s) == first_gap) begin
          hit         = 1'b1;
          kind        = KIND_GAP;
          body        = gap_at[k];
          body_parity = gap_parity_at[k];
        end
        if (emit_open[k] && 3'(s) == first_gap) begin
          hit         = 1'b1;
          kind        = KIND_OPEN_GAP;
          body        = {emit_cause[k], 28'h0};
          body_parity = {^emit_cause[k], 3'b000};
        end
        if ((emit_address[k] || emit_sync[k]) && 3'(s) == first_main) begin
          hit         = 1'b1;
          kind        = emit_sync[k] ? KIND_SYNC : KIND_ADDRESS;
        end
        if (hit) begin
          records[s]        = {kind, CORE_ID, 1'b0, stamp_at[k][23:0], body};
          records_parity[s] = {^{kind, CORE_ID}, stamp_parity_at[k][2:0], body_parity};
        end
      end
      base = base + count;
    end
  end

  always_ff @(posedge clk) begin
    time_low         <= time_low_new;
    time_low_parity  <= time_low_parity_new;
    address          <= address_new;
    address_parity   <= address_parity_new;
    gap_start        <= gap_start_new;
    gap_start_parity <= gap_start_parity_new;
  end

  // bank write port and watermark
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_count    <= 3'd0;
      wm_in_valid <= 1'b0;
    end else begin
      wr_count    <= record_count;
      wm_in_valid <= state_new.live;
    end
  end

  always_ff @(posedge clk) begin
    wr_record <= records;
    wr_parity <= records_parity;
    wm_in        <= {high_new[23:0], time_low_new};
    wm_in_parity <= {high_new[26:24], time_low_parity_new};
  end

  // triplicated registers, one next-state copy per voter
  localparam state_t STATE_RESET = '{live: 1'b0, gap_open: 1'b0, bank_closed: 1'b0, sync_pending: 1'b0,
                                     timebase_pending: 1'b0, done: 4'd0, busy: 1'b0};

  for (genvar c = 0; c < 3; c++) begin : gen_copy
    assign state_next[c] = state_new;
    assign high_next[c]  = high_load ? high_new : high_voted[c];

    tmr_reg #(.WIDTH($bits(state_t)), .RESET_VALUE(STATE_RESET)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (state_q[(c + 1) % 3]),
      .copy_b   (state_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (state_next[c]),
      .q        (state_q[c]),
      .voted    (state_voted[c]),
      .mismatch (control_mismatch[c])
    );

    tmr_reg #(.WIDTH(27)) time_copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (high_q[(c + 1) % 3]),
      .copy_b   (high_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (high_next[c]),
      .q        (high_q[c]),
      .voted    (high_voted[c]),
      .mismatch (time_mismatch[c])
    );
  end

endmodule
