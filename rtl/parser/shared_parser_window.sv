// Shared parser beat tables, walk state and packet step
module shared_parser_window
  import parser_pkg::*;
#(
  parameter int CORES = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [CORES-1:0][2:0]  in_valid_tmr,
  input  logic [CORES-1:0][63:0] in_bytes,
  input  logic [CORES-1:0][7:0]  in_parity,
  input  logic [CORES-1:0][2:0][3:0] in_count_tmr,
  output logic [CORES-1:0]       in_ready,

  input  logic [CORES-1:0][2:0]  close_req_tmr,
  input  logic [CORES-1:0][3:0]  close_cause,
  output logic [CORES-1:0]       close_ack,

  output group_t                group,
  output logic [2:0]            group_core,
  output logic [2:0][2:0]       group_core_copy,
  output logic [2:0]            control_mismatch,
  output logic [2:0]            context_mismatch
);

  localparam int LIST = 10;

  // Walk state of a core, relative to the start of its next beat. In sync, the next header lies d
  // bytes on and the packet before it has m bytes in already. Pending, a SYNC header lies 8 - d
  // bytes back and its pattern ends at byte d. Hunting, a pattern may end at byte d or later.
  localparam logic [1:0] MODE_SYNC    = 2'd0;
  localparam logic [1:0] MODE_PENDING = 2'd1;
  localparam logic [1:0] MODE_HUNT    = 2'd2;

  typedef struct packed {
    logic [1:0] mode;
    logic [3:0] d;
    logic [2:0] m;
  } state_t;

  localparam state_t HUNT_START = '{MODE_HUNT, 4'd8, 3'd0};
  localparam state_t HUNT_HERE  = '{MODE_HUNT, 4'd0, 3'd0};

  // a table row; keep adds the beat's bytes to the carried m
  typedef struct packed {
    state_t exit;
    logic   keep;
  } row_t;

  // pipeline stages: input, history, classify, three doublings, walk ends, rows (the walk step),
  // packet starts, ranks, start list, row
  localparam int STAGE_A = 0;
  localparam int STAGE_B = 1;
  localparam int STAGE_F = 5;
  localparam int STAGE_G = 6;
  localparam int STAGE_R = 7;
  localparam int STAGE_H = 8;
  localparam int STAGE_X = 11;
  localparam int STAGES  = 12;

  typedef struct packed {
    logic       valid;
    logic       close;
    logic [2:0] core;
    logic [3:0] count;
  } tag_t;

  // triplicated control: stage tags, close handshakes, the walk step's bypass, the row slots and
  // the packet cursor of the head row
  typedef struct packed {
    logic [CORES-1:0]  close_seen;
    logic [CORES-1:0]  close_done;
    tag_t [STAGES-1:0] tag;
    logic              same;
    state_t            pre;
    state_t            last;
    state_t            entry;
    logic [3:0]        total;
    logic [1:0]        head;
    logic [1:0]        rows;
    logic [3:0]        cursor;
    logic [2:0][3:0]   row_total;
    logic [2:0][2:0]   row_core;
    logic [2:0]        row_close;
    logic [2:0]        pick_core;
    logic [2:0][1:0]   pick_slot;
    logic [2:0]        group_core;
    logic [2:0]        retake;
  } control_t;

  function automatic control_t control_reset();
    control_t value;
    value       = '0;
    value.pre   = HUNT_START;
    value.last  = HUNT_START;
    value.entry = HUNT_START;
    return value;
  endfunction

  localparam control_t CONTROL_RESET = control_reset();

  control_t control_q [3];
  control_t control_voted [3];
  control_t control_next [3];
  /* verilator lint_off UNUSEDSIGNAL */
  control_t control;
  /* verilator lint_on UNUSEDSIGNAL */
  assign control = control_voted[0];

  logic advance;
  logic [2:0] close_core;

  // The input stage stops while a beat is taken again through the table stages. The stop starts in
  // the cycle of the failed check, which is a register, so the ready still leaves a voter.
  logic r_bad;
  logic rotating;
  logic front;

  // Every stage moves on while a row slot is free, as each copy sees it. The slots are three, so
  // that the head row's successor is in place when the head row is used up.
  logic go_copy [3];
  assign advance = go_copy[0];

  // Each copy also decides from its own vote whether the beat in the walk step is taken, or fails
  // the table check and starts a retake, or waits while a retake is under way.
  logic walk_copy [3];
  logic fail_copy [3];

  always_comb
    for (int c = 0; c < 3; c++) begin
      go_copy[c]   = ~control_voted[c].tag[STAGE_X].valid | control_voted[c].rows != 2'd3;
      fail_copy[c] = control_voted[c].retake == 3'd0 & control_voted[c].tag[STAGE_R].valid &
                     ~control_voted[c].tag[STAGE_R].close & r_bad;
      walk_copy[c] = control_voted[c].retake == 3'd0 & control_voted[c].tag[STAGE_R].valid & ~fail_copy[c];
    end

  shared_parser_hold hold (
    .advance      (advance),
    .retake       (control.retake),
    .valid        (control.tag[STAGE_R].valid),
    .close        (control.tag[STAGE_R].close),
    .tables_bad   (r_bad),
    .rotating     (rotating),
    .front        (front)
  );

  // vote each core's beat valid and take the beat of the core that has one
  logic [CORES-1:0] core_valid;
  logic [63:0]      beat_bytes;
  logic [7:0]       beat_parity;

  always_comb begin
    beat_bytes  = '0;
    beat_parity = '0;
    for (int p = 0; p < CORES; p++) begin
      core_valid[p] = (in_valid_tmr[p][0] & in_valid_tmr[p][1]) | (in_valid_tmr[p][0] & in_valid_tmr[p][2]) |
                      (in_valid_tmr[p][1] & in_valid_tmr[p][2]);
      beat_bytes  = beat_bytes | (in_bytes[p] & {64{core_valid[p]}});
      beat_parity = beat_parity | (in_parity[p] & {8{core_valid[p]}});
    end
    close_core    = '0;
    for (int p = CORES - 1; p >= 0; p--)
      if (control.close_seen[p] && !control.close_done[p]) close_core = 3'(p);
  end

  // A close request is registered and then taken in a cycle without a beat, which the port leaves
  // at least every third cycle.
  assign in_ready = {CORES{front}};

  // input stage
  logic [7:0][8:0] a_byte;
  logic [3:0]      a_cause;

  always_ff @(posedge clk) begin
    if (front) begin
      for (int b = 0; b < 8; b++) a_byte[b] <= {beat_parity[b], beat_bytes[8*b +: 8]};
      a_cause <= close_cause[close_core];
    end
  end

  // Each core's last eight bytes, kept whatever its walk state, so that a SYNC pattern and a
  // packet split across beats can be read from them. The beat before of the same core is
  // still in the history stage, so its result is taken from there.
  logic [15:0][8:0] c_comb, d_comb, e_comb, f_comb, g_comb, r_comb, h_comb, i_comb, j_comb;
  logic [3:0]       c_cause, d_cause, e_cause, f_cause, g_cause, r_cause, h_cause, i_cause, j_cause;
  logic [7:0][8:0]  b_byte;
  logic [7:0][8:0]  b_hist;
  logic [3:0]       b_cause;
  logic [15:0][8:0] b_comb;
  logic [7:0][8:0]  b_after;
  logic [7:0][8:0]  hist_stored;
  logic [7:0][8:0]  hist_read;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      b_comb[j]     = b_hist[j];
      b_comb[j + 8] = b_byte[j];
    end
    b_after = packet_from(b_comb, control.tag[STAGE_B].count);
  end

  shared_parser_store #(.WIDTH(72), .ENTRIES(CORES), .RESET(1'b0)) history (
    .clk         (clk),
    .rst         (rst),
    .write       (control.tag[STAGE_B].valid & front),
    .write_index (control.tag[STAGE_B].core),
    .write_value (b_after),
    .read_index  (control.tag[STAGE_A].core),
    .read_value  (hist_stored)
  );

  assign hist_read = control.tag[STAGE_B].valid && control.tag[STAGE_B].core == control.tag[STAGE_A].core
                     ? b_after : hist_stored;

  // The history stage takes a beat back from the stage after the walk step while a retake is
  // under way.
  always_ff @(posedge clk) begin
    if (advance) begin
      b_byte  <= rotating ? h_comb[15:8] : a_byte;
      b_hist  <= rotating ? h_comb[7:0] : hist_read;
      b_cause <= rotating ? h_cause : a_cause;
    end
  end

  // classify every byte of the beat as a header, and find the SYNC patterns that end in it
  typedef struct packed {
    logic [7:0][3:0] jump;
    logic [7:0][7:0] seen;
    logic [7:0]      emits;
    logic [7:0]      to_pending;
    logic [7:0]      to_hunt;
    logic [7:0]      found;
  } walk_t;

  function automatic logic byte_is(input logic [8:0] value, input logic [7:0] pattern);
    return ^value == 1'b0 && value[7:0] == pattern;
  endfunction

  // Header class of every position, carried beside the bytes. The list takes a position's class
  // from its byte while the byte's parity holds, and from here otherwise, so that an upset of a
  // byte stage does not turn a header into a decode error.
  localparam logic [3:0] CLASS_ERROR    = 4'd0;
  localparam logic [3:0] CLASS_STAMP    = 4'd4;
  localparam logic [3:0] CLASS_SYNC     = 4'd11;
  localparam logic [3:0] CLASS_OVERFLOW = 4'd12;
  localparam logic [3:0] CLASS_PAD      = 4'd13;
  localparam logic [3:0] CLASS_FULL     = CLASS_STAMP + 4'd6;

  function automatic logic [3:0] class_of(input header_t header);
    case (header.kind)
      PACKET_ADDRESS:   return 4'(header.size);
      PACKET_TIMESTAMP: return CLASS_STAMP + 4'(header.size);
      PACKET_SYNC:      return CLASS_SYNC;
      PACKET_OVERFLOW:  return CLASS_OVERFLOW;
      PACKET_PAD:       return CLASS_PAD;
      default:          return CLASS_ERROR;
    endcase
  endfunction

  function automatic header_t header_of(input logic [3:0] code);
    header_t header;
    header = '{PACKET_ERROR, 3'd0};
    if (code >= 4'd1 && code <= 4'd4)                header = '{PACKET_ADDRESS, 3'(code)};
    if (code > CLASS_STAMP && code <= CLASS_FULL)    header = '{PACKET_TIMESTAMP, 3'(code - CLASS_STAMP)};
    if (code == CLASS_SYNC)                          header = '{PACKET_SYNC, 3'd7};
    if (code == CLASS_OVERFLOW)                      header = '{PACKET_OVERFLOW, 3'd0};
    if (code == CLASS_PAD)                           header = '{PACKET_PAD, 3'd0};
    return header;
  endfunction

  logic [15:0][3:0] b_class;
  logic [15:0][3:0] c_class, d_class, e_class, f_class, g_class, r_class, h_class, i_class, j_class;
  logic [3:0]       b_count;
  assign b_count = control.tag[STAGE_B].count;

  always_comb for (int j = 0; j < 16; j++) b_class[j] = class_of(classify(b_comb[j]));

  walk_t            c_walk_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      header_t    header;
      logic       in_beat;
      logic [3:0] length;
      header = classify(b_comb[i + 8]);
      in_beat = 4'(i) < b_count;
      length = 4'(header.size) + 4'd1;
      c_walk_next.to_pending[i] = in_beat & header.kind == PACKET_SYNC;
      c_walk_next.to_hunt[i]    = in_beat & header.kind == PACKET_ERROR;
      c_walk_next.jump[i]       = in_beat && header.kind != PACKET_SYNC && header.kind != PACKET_ERROR
                                  ? 4'(i) + length : 4'(i);
      c_walk_next.seen[i]       = 8'(1 << i);
      c_walk_next.emits[i]      = in_beat & ((header.kind != PACKET_SYNC && header.kind != PACKET_PAD &&
                                             4'(i) + length <= b_count) | header.kind == PACKET_ERROR);
      c_walk_next.found[i]      = in_beat & byte_is(b_comb[i], 8'h3a) & byte_is(b_comb[i + 1], 8'hc5) &
                                  byte_is(b_comb[i + 2], 8'h5c) & byte_is(b_comb[i + 3], 8'ha3) &
                                  byte_is(b_comb[i + 8], 8'h26);
    end
  end

  // Table stages carry a parity bit over their steering fields. A failed check withholds the walk
  // step, and the beat passes the table stages again from its bytes.
  walk_t            c_walk, d_walk, e_walk, f_walk;
  logic             c_parity, d_parity, e_parity, f_parity;
  logic             c_bad, d_bad, e_bad, f_bad;

  // Follow the jumps from every start, over a few positions a stage. The bytes met so far replace
  // each start's mask, and the jumps stay those of single packets until the last stage.
  function automatic walk_t reached(input walk_t walk, input int low, input int high);
    walk_t result;
    result = walk;
    for (int s = 0; s < 8; s++)
      for (int j = low; j < high; j++)
        if (j > s)
          for (int i = s; i < j; i++)
            if (walk.jump[i] == 4'(j) && walk.jump[i] != 4'(i) && result.seen[s][i]) result.seen[s][j] = 1'b1;
    return result;
  endfunction

  // a start's walk ends at the first byte that does not jump, or at the first jump past the beat
  function automatic walk_t ended(input walk_t walk, input logic [7:0] in_beat);
    walk_t result;
    result = reached(walk, 6, 8);
    for (int s = 0; s < 8; s++) begin
      result.jump[s] = '0;
      for (int i = 0; i < 8; i++)
        if (result.seen[s][i] && (walk.jump[i] == 4'(i) || walk.jump[i] >= 4'd8))
          result.jump[s] = result.jump[s] | walk.jump[i];
      result.seen[s] = result.seen[s] & in_beat;
    end
    return result;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c_bad <= 1'b0;
      d_bad <= 1'b0;
      e_bad <= 1'b0;
      f_bad <= 1'b0;
    end else if (advance) begin
      c_bad <= 1'b0;
      d_bad <= c_bad | (^{c_walk, c_parity});
      e_bad <= d_bad | (^{d_walk, d_parity});
      f_bad <= e_bad | (^{e_walk, e_parity});
    end
  end

  walk_t      d_walk_next, e_walk_next, f_walk_next;
  logic [7:0] e_in_beat;

  always_comb for (int i = 0; i < 8; i++) e_in_beat[i] = 4'(i) < control.tag[STAGE_F - 1].count;

  assign d_walk_next = reached(c_walk, 1, 4);
  assign e_walk_next = reached(d_walk, 4, 6);
  assign f_walk_next = ended(e_walk, e_in_beat);

  always_ff @(posedge clk) begin
    if (advance) begin
      c_walk   <= c_walk_next;
      c_parity <= ^c_walk_next;
      d_walk   <= d_walk_next;
      d_parity <= ^d_walk_next;
      e_walk   <= e_walk_next;
      e_parity <= ^e_walk_next;
      f_walk   <= f_walk_next;
      f_parity <= ^f_walk_next;
      c_comb   <= b_comb;
      d_comb   <= c_comb;
      e_comb   <= d_comb;
      f_comb   <= e_comb;
      g_comb   <= f_comb;
      r_comb   <= g_comb;
      h_comb   <= r_comb;
      i_comb   <= h_comb;
      j_comb   <= i_comb;
      c_cause  <= b_cause;
      d_cause  <= c_cause;
      e_cause  <= d_cause;
      f_cause  <= e_cause;
      g_cause  <= f_cause;
      r_cause  <= g_cause;
      h_cause  <= r_cause;
      i_cause  <= h_cause;
      j_cause  <= i_cause;
      c_class  <= b_class;
      d_class  <= c_class;
      e_class  <= d_class;
      f_class  <= e_class;
      g_class  <= f_class;
      r_class  <= g_class;
      h_class  <= r_class;
      i_class  <= h_class;
      j_class  <= i_class;
    end
  end

  // walk end from every start, and the first pattern end from every position
  typedef struct packed {
    state_t [7:0]    exit;
    logic [7:0][7:0] emit;
    logic [7:0]      found;
    logic [8:0]      hunt_hit;
    logic [8:0][2:0] hunt_at;
  } ends_t;

  ends_t      g_ends_next;
  ends_t      g_ends;
  logic       g_parity;
  logic       g_bad;
  logic [3:0] f_count;
  assign f_count = control.tag[STAGE_F].count;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [3:0] last;
      logic [3:0] stop;
      stop = f_walk.jump[s];
      last = 4'(s);
      for (int i = 0; i < 8; i++) if (f_walk.seen[s][i]) last = 4'(i);
      g_ends_next.exit[s].m = 3'd0;
      if (stop < f_count && f_walk.to_pending[stop[2:0]]) begin
        g_ends_next.exit[s].mode = MODE_PENDING;
        g_ends_next.exit[s].d    = stop + 4'd8 - f_count;
      end else if (stop < f_count) begin
        g_ends_next.exit[s].mode = MODE_HUNT;
        g_ends_next.exit[s].d    = stop + 4'd9 - f_count;
      end else begin
        g_ends_next.exit[s].mode = MODE_SYNC;
        g_ends_next.exit[s].d    = stop - f_count;
        if (stop != f_count) g_ends_next.exit[s].m = 3'(f_count - last);
      end
      g_ends_next.emit[s] = f_walk.seen[s] & f_walk.emits;
    end
    g_ends_next.found = f_walk.found;
    for (int x = 0; x <= 8; x++) begin
      g_ends_next.hunt_hit[x] = 1'b0;
      g_ends_next.hunt_at[x]  = 3'd0;
      for (int q = 7; q >= x; q--)
        if (f_walk.found[q]) begin
          g_ends_next.hunt_hit[x] = 1'b1;
          g_ends_next.hunt_at[x]  = 3'(q);
        end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          g_bad <= 1'b0;
    else if (advance) g_bad <= f_bad | (^{f_walk, f_parity});
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      g_ends   <= g_ends_next;
      g_parity <= ^g_ends_next;
    end
  end

  // one row for every entry state: sync 0..7, pending 0..7, hunting 0..8
  typedef struct packed {
    row_t [7:0] in_sync;
    row_t [7:0] pending;
    row_t [8:0] hunt;
  } rows_t;

  rows_t       r_rows_next;
  rows_t       r_rows;
  rows_t       r_rows_spare;
  logic        r_rows_parity;
  logic        rows_bad;
  ends_t       r_ends;
  ends_t       r_ends_spare;
  logic        r_ends_parity;
  logic [3:0] g_count;
  assign g_count = control.tag[STAGE_G].count;

  // exit of the walk from the first pattern at or after each byte
  function automatic state_t [8:0] first_exits(input logic [7:0] found, input state_t [7:0] exit);
    state_t [8:0] result;
    result[8] = HUNT_HERE;
    for (int x = 7; x >= 0; x--) result[x] = found[x] ? exit[x] : result[x + 1];
    return result;
  endfunction

  always_comb begin
    state_t [8:0] first_exit;
    first_exit = first_exits(g_ends.found, g_ends.exit);
    for (int d = 0; d < 8; d++) begin
      if (4'(d) < g_count) begin
        r_rows_next.in_sync[d] = '{g_ends.exit[d], 1'b0};
        r_rows_next.pending[d] = '{g_ends.found[d] ? g_ends.exit[d] : first_exit[d + 1], 1'b0};
      end else begin
        r_rows_next.in_sync[d] = '{'{MODE_SYNC, 4'(d) - g_count, 3'd0}, 4'(d) != g_count};
        r_rows_next.pending[d] = '{'{MODE_PENDING, 4'(d) - g_count, 3'd0}, 1'b0};
      end
    end
    for (int x = 0; x <= 8; x++) begin
      if (4'(x) < g_count)
        r_rows_next.hunt[x] = '{first_exit[x], 1'b0};
      else
        r_rows_next.hunt[x] = '{'{MODE_HUNT, 4'(x) - g_count, 3'd0}, 1'b0};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          r_bad <= 1'b0;
    else if (advance) r_bad <= g_bad | (^{g_ends, g_parity});
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r_rows        <= r_rows_next;
      r_rows_parity <= ^r_rows_next;
      r_ends        <= g_ends;
      r_ends_parity <= g_parity;
    end
  end

  // The walk step: each copy takes its core's entry state (or the last exit when the beat before
  // was of the same core), picks that row, and writes the exit back. The row check runs beside it.
  state_t exit_copy [3];
  state_t entry_copy [3];
  // The rows and walk ends of the walk step's stage are read from a second register when their
  // parity fails. A retake from here would have to stop the input in the same cycle.
  assign rows_bad = ^{r_rows, r_rows_parity};

  shared_parser_spare #(.WIDTH($bits(rows_t)), .USE_LOAD(1'b1)) rows_spare (
    .clk  (clk),
    .load (advance),
    .d    (r_rows_next),
    .q    (r_rows_spare)
  );

  shared_parser_spare #(.WIDTH($bits(ends_t)), .USE_LOAD(1'b1)) ends_spare (
    .clk  (clk),
    .load (advance),
    .d    (g_ends),
    .q    (r_ends_spare)
  );

  function automatic row_t row_of(input rows_t rows, input logic [1:0] mode, input logic [3:0] d);
    row_t row;
    case (mode)
      MODE_SYNC:    row = rows.in_sync[d[2:0]];
      MODE_PENDING: row = rows.pending[d[2:0]];
      default:      row = rows.hunt[d];
    endcase
    return row;
  endfunction

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      row_t   row;
      state_t entry;
      state_t result;
      entry = control_voted[c].same ? control_voted[c].last : control_voted[c].pre;
      row   = rows_bad ? row_of(r_rows_spare, entry.mode, entry.d) : row_of(r_rows, entry.mode, entry.d);
      result = row.exit;
      if (row.keep) result.m = entry.m + 3'(control_voted[c].tag[STAGE_R].count);
      // a close hunts from the first byte not yet decoded
      if (control_voted[c].tag[STAGE_R].close) begin
        result.mode = MODE_HUNT;
        result.m    = 3'd0;
        case (entry.mode)
          MODE_SYNC:    result.d = 4'd8 - 4'(entry.m);
          MODE_PENDING: result.d = entry.d;
          default:      result.d = entry.d;
        endcase
      end
      entry_copy[c] = entry;
      exit_copy[c]  = result;
    end
  end

  // Packet starts of the beat, over its history (0..7) and its own bytes (8..15): a packet split
  // from the beats before, a SYNC whose pattern ended here, and the walk from the entry state.
  logic [15:0]     h_start_next;
  logic [15:0]     h_error_next;
  logic [15:0]     h_start;
  logic [15:0]     h_error;
  /* verilator lint_off UNUSEDSIGNAL */
  ends_t           h_ends;
  /* verilator lint_on UNUSEDSIGNAL */
  state_t          h_entry;
  logic [3:0]      h_count;
  assign h_entry = control.entry;
  assign h_count = control.tag[STAGE_H].count;

  always_comb begin
    logic [2:0] from;
    logic       walk;
    h_start_next = '0;
    h_error_next = '0;
    from = h_entry.d[2:0];
    walk = 1'b0;
    if (h_entry.d < h_count) begin
      case (h_entry.mode)
        MODE_SYNC: begin
          walk = 1'b1;
          if (h_entry.d != 4'd0) h_start_next[4'd8 - 4'(h_entry.m)] = 1'b1;
        end
        MODE_PENDING: begin
          h_start_next[h_entry.d] = 1'b1;
          if (h_ends.found[h_entry.d[2:0]]) begin
            walk = 1'b1;
          end else begin
            h_error_next[h_entry.d] = 1'b1;
            if (h_ends.hunt_hit[h_entry.d + 4'd1]) begin
              from = h_ends.hunt_at[h_entry.d + 4'd1];
              walk = 1'b1;
              h_start_next[4'(from)] = 1'b1;
            end
          end
        end
        default: begin
          if (h_ends.hunt_hit[h_entry.d]) begin
            from = h_ends.hunt_at[h_entry.d];
            walk = 1'b1;
            h_start_next[4'(from)] = 1'b1;
          end
        end
      endcase
    end else if (h_entry.mode == MODE_SYNC && h_entry.d == h_count && h_entry.d != 4'd0) begin
      h_start_next[4'd8 - 4'(h_entry.m)] = 1'b1;
    end
    if (walk) h_start_next[15:8] = h_ends.emit[from];
    if (control.tag[STAGE_H].close) begin
      h_start_next = '0;
      h_error_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      h_ends  <= ^{r_ends, r_ends_parity} ? r_ends_spare : r_ends;
      h_start <= h_start_next;
      h_error <= h_error_next;
    end
  end

  // rank the starts, then list them in stream order with their header classes
  typedef logic [3:0] meta_t;

  function automatic logic fits_second(input meta_t code);
    return header_of(code).size <= 3'd4;
  endfunction

  function automatic logic fits_third(input meta_t code);
    return header_of(code).size <= 3'd2;
  endfunction

  logic [15:0][3:0]     i_rank;
  logic [15:0]          i_start;
  logic [15:0]          i_error;
  logic [3:0]           i_total;
  logic [LIST-1:0][3:0] j_list;
  meta_t [LIST-1:0]     j_meta;
  logic [LIST-1:0]      j_check;
  logic [15:0][3:0]     i_rank_next;
  logic [3:0]           i_total_next;
  logic [LIST-1:0][3:0] j_list_next;
  meta_t [LIST-1:0]     j_meta_next;
  logic [LIST-1:0]      j_check_next;
  meta_t [15:0]         i_meta;

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int j = 0; j < 16; j++) begin
      i_rank_next[j] = rank;
      rank           = rank + 4'(h_start[j]);
    end
    i_total_next = rank;
    for (int j = 0; j < 16; j++) begin
      i_meta[j] = ^j_comb[j] == 1'b0 ? class_of(classify(j_comb[j])) : j_class[j];
      if (i_error[j]) i_meta[j] = CLASS_ERROR;
    end
    for (int k = 0; k < LIST; k++) begin
      j_list_next[k] = '0;
      j_meta_next[k] = '0;
      for (int j = 0; j < 16; j++)
        if (i_start[j] && i_rank[j] == 4'(k)) begin
          j_list_next[k] = j_list_next[k] | 4'(j);
          j_meta_next[k] = j_meta_next[k] | i_meta[j];
        end
      j_check_next[k] = ^{j_list_next[k], j_meta_next[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      i_rank  <= i_rank_next;
      i_total <= i_total_next;
      i_start <= h_start;
      i_error <= h_error;
      j_list  <= j_list_next;
      j_meta  <= j_meta_next;
      j_check <= j_check_next;
    end
  end

  logic [15:0][8:0] x_comb;
  logic [3:0]       x_cause;

  always_ff @(posedge clk) begin
    if (advance) begin
      x_comb  <= j_comb;
      x_cause <= j_cause;
    end
  end

  // slot a number of places on from another, of three
  function automatic logic [1:0] slot_plus(input logic [1:0] slot, input logic [1:0] places);
    logic [2:0] sum;
    sum = 3'(slot) + 3'(places);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // Row slots: the beat's bytes with its history, its packet list and its close cause. A row is
  // written into the slot after the last one in use and read from the head slot and the one after.
  logic [2:0][15:0][8:0]       row_comb;
  logic [2:0][LIST-1:0][3:0]   row_list;
  meta_t [2:0][LIST-1:0]       row_meta;
  logic [2:0][LIST-1:0]        row_check;
  logic [2:0][3:0]             row_cause;
  logic [1:0]                  row_write;

  assign row_write = slot_plus(control.head, control.rows);

  always_ff @(posedge clk) begin
    if (advance && control.tag[STAGE_X].valid) begin
      row_comb[row_write]  <= x_comb;
      row_list[row_write]  <= j_list;
      row_meta[row_write]  <= j_meta;
      row_check[row_write] <= j_check;
      row_cause[row_write] <= x_cause;
    end
  end

  // The packet step takes up to three packets of one core from the head row at the cursor and
  // from the row after it, if the slot tests allow. Each copy decides from its own vote.
  typedef struct packed {
    logic       close;
    logic [2:0] packets;
    logic       done;
    logic [3:0] cursor;
    logic [1:0] from_next;
    logic [1:0] next_slot;
  } step_t;

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic step_t step_of(input logic [1:0] head, input logic [1:0] rows, input logic [3:0] cursor,
                                    input logic [2:0][3:0] row_total, input logic [2:0][2:0] row_core,
                                    input logic [2:0] row_close, input meta_t [2:0][LIST-1:0] meta);
    step_t      step;
    logic [1:0] next;
    logic       head_valid;
    logic       linked;
    logic [3:0] left;
    logic [3:0] next_total;
    /* verilator lint_off UNUSEDSIGNAL */
    meta_t      first;
    meta_t      second;
    meta_t      third;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       has_first;
    logic       has_second;
    logic       has_third;
    logic [2:0] taken;
    next       = slot_after(head);
    head_valid = rows != 2'd0;
    linked     = rows >= 2'd2 && !row_close[head] && !row_close[next] && row_core[next] == row_core[head];
    left       = row_total[head] - cursor;
    next_total = linked ? row_total[next] : 4'd0;
    first      = meta[head][cursor];
    second     = left >= 4'd2 ? meta[head][cursor + 4'd1] : meta[next][0];
    third      = left >= 4'd3 ? meta[head][cursor + 4'd2] : (left == 4'd2 ? meta[next][0] : meta[next][1]);
    has_first  = head_valid && !row_close[head] && left != 4'd0;
    has_second = left >= 4'd2 || (left == 4'd1 && next_total >= 4'd1);
    has_third  = left >= 4'd3 || (left == 4'd2 && next_total >= 4'd1) || (left == 4'd1 && next_total >= 4'd2);
    taken[0]   = has_first;
    taken[1]   = taken[0] & has_second & first != CLASS_ERROR & fits_second(second);
    taken[2]   = taken[1] & has_third & second != CLASS_ERROR & first != CLASS_FULL & fits_third(third);
    step.close     = head_valid & row_close[head];
    step.packets   = taken;
    step.done      = head_valid && (row_close[head] || left <= 4'(taken[0]) + 4'(taken[1]) + 4'(taken[2]));
    step.from_next = left >= 4'd3 ? 2'd0 : 2'(taken[2]) + 2'(taken[1] && left == 4'd1);
    step.cursor    = step.done ? 4'(step.from_next) : cursor + 4'(taken[0]) + 4'(taken[1]) + 4'(taken[2]);
    step.next_slot = next;
    return step;
  endfunction

  step_t step_copy [3];

  always_comb
    for (int c = 0; c < 3; c++)
      step_copy[c] = step_of(control_voted[c].head, control_voted[c].rows, control_voted[c].cursor,
                             control_voted[c].row_total, control_voted[c].row_core, control_voted[c].row_close,
                             row_meta);

  // pick the position of each packet, then read their bytes a cycle later
  logic [2:0][3:0] pick_at;
  logic [2:0]      pick_packets;
  logic            pick_close;
  logic [3:0]      pick_cause;
  meta_t [2:0]     pick_meta;
  logic [2:0]      pick_check;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick_close   <= 1'b0;
      pick_packets <= '0;
    end else begin
      pick_close   <= step_copy[0].close;
      pick_packets <= step_copy[0].packets;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] head;
    logic [1:0] next;
    logic [3:0] cursor;
    logic [3:0] left;
    head   = control.head;
    next   = step_copy[0].next_slot;
    cursor = control.cursor;
    left   = control.row_total[head] - cursor;
    pick_cause   <= row_cause[head];
    pick_at[0]   <= row_list[head][cursor];
    pick_meta[0] <= row_meta[head][cursor];
    pick_check[0] <= row_check[head][cursor];
    if (left >= 4'd2) begin
      pick_at[1]   <= row_list[head][cursor + 4'd1];
      pick_meta[1] <= row_meta[head][cursor + 4'd1];
      pick_check[1] <= row_check[head][cursor + 4'd1];
    end else begin
      pick_at[1]   <= row_list[next][0];
      pick_meta[1] <= row_meta[next][0];
      pick_check[1] <= row_check[next][0];
    end
    if (left >= 4'd3) begin
      pick_at[2]   <= row_list[head][cursor + 4'd2];
      pick_meta[2] <= row_meta[head][cursor + 4'd2];
      pick_check[2] <= row_check[head][cursor + 4'd2];
    end else begin
      pick_at[2]   <= row_list[next][left == 4'd2 ? 4'd0 : 4'd1];
      pick_meta[2] <= row_meta[next][left == 4'd2 ? 4'd0 : 4'd1];
      pick_check[2] <= row_check[next][left == 4'd2 ? 4'd0 : 4'd1];
    end
  end

  // bytes of a packet from its start, in four shift steps of 8, 4, 2 and 1 bytes
  function automatic logic [7:0][8:0] packet_from(input logic [15:0][8:0] source, input logic [3:0] start);
    logic [14:0][8:0] by_eight;
    logic [10:0][8:0] by_four;
    logic [8:0][8:0]  by_two;
    logic [7:0][8:0]  result;
    for (int i = 0; i < 15; i++) by_eight[i] = start[3] ? (i + 8 < 16 ? source[i + 8] : 9'd0) : source[i];
    for (int i = 0; i < 11; i++) by_four[i] = start[2] ? by_eight[i + 4] : by_eight[i];
    for (int i = 0; i < 9; i++) by_two[i] = start[1] ? by_four[i + 2] : by_four[i];
    for (int i = 0; i < 8; i++) result[i] = start[0] ? by_two[i + 1] : by_two[i];
    return result;
  endfunction

  // Group from the picked packets. The header comes from the list entry's class, and a packet whose
  // list entry fails its check becomes a decode error.
  group_t group_next;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0][7:0][8:0] slot_byte;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int k = 0; k < 3; k++) slot_byte[k] = packet_from(row_comb[control.pick_slot[k]], pick_at[k]);
    group_next         = '0;
    group_next.close   = pick_close;
    group_next.cause   = pick_cause;
    group_next.packets = pick_packets;
    for (int k = 0; k < 3; k++) begin
      header_t header;
      header = header_of(pick_meta[k]);
      group_next.kind[k] = ^{pick_at[k], pick_meta[k], pick_check[k]} == 1'b0 ? header.kind : PACKET_ERROR;
      group_next.size[k] = header.size;
    end
    for (int m = 0; m < 7; m++) group_next.first[m] = slot_byte[0][m + 1];
    for (int m = 0; m < 4; m++) group_next.second[m] = slot_byte[1][m + 1];
    for (int m = 0; m < 2; m++) group_next.third[m] = slot_byte[2][m + 1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) group <= '0;
    else     group <= group_next;
  end

  // per-core walk state, one copy per voter
  logic [CORES-1:0][$bits(state_t)-1:0] context_q [3];
  logic [CORES-1:0][$bits(state_t)-1:0] context_voted [3];
  logic [CORES-1:0][$bits(state_t)-1:0] context_next [3];

  for (genvar c = 0; c < 3; c++) begin : gen_copy_context
    always_comb begin
      context_next[c] = context_voted[c];
      if (walk_copy[c] && go_copy[c])
        context_next[c][control_voted[c].tag[STAGE_R].core] = exit_copy[c];
    end

    tmr_reg #(.WIDTH(CORES * $bits(state_t)), .RESET_VALUE({CORES{HUNT_START}}), .REPORT_MISMATCH(c == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (context_q[(c + 1) % 3]),
      .copy_b   (context_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (context_next[c]),
      .q        (context_q[c]),
      .voted    (context_voted[c]),
      .mismatch (context_mismatch[c])
    );
  end

  assign close_ack       = control.close_done;
  assign group_core      = control.group_core;
  always_comb for (int c = 0; c < 3; c++) group_core_copy[c] = control_voted[c].group_core;

  // next control state, one copy per voter
  for (genvar c = 0; c < 3; c++) begin : gen_copy
    always_comb begin
      control_t   voted;
      control_t   value;
      /* verilator lint_off UNUSEDSIGNAL */
      step_t      step;
      /* verilator lint_on UNUSEDSIGNAL */
      logic       go;
      logic       rotating_copy;
      logic       front_copy;
      logic       closing;
      logic [2:0] closing_core;
      logic       own_valid;
      logic [2:0] own_core;
      logic [3:0] own_count;
      logic       writing;
      logic [1:0] write_slot;
      logic [3:0] left;
      voted = control_voted[c];
      value = voted;
      step  = step_copy[c];
      go    = go_copy[c];
      rotating_copy = voted.retake != 3'd0;
      front_copy    = ~rotating_copy & ~fail_copy[c];

      closing      = 1'b0;
      closing_core = '0;
      for (int p = CORES - 1; p >= 0; p--)
        if (value.close_seen[p] && !value.close_done[p]) begin
          closing      = 1'b1;
          closing_core = 3'(p);
        end
      own_valid = 1'b0;
      own_core  = '0;
      own_count = '0;
      for (int p = 0; p < CORES; p++)
        if (in_valid_tmr[p][c]) begin
          own_valid = 1'b1;
          own_core  = 3'(p);
          own_count = in_count_tmr[p][c];
        end

      // row written from the last stage
      writing    = go & voted.tag[STAGE_X].valid;
      write_slot = slot_plus(voted.head, voted.rows);
      if (writing) begin
        value.row_total[write_slot] = voted.total;
        value.row_core[write_slot]  = voted.tag[STAGE_X].core;
        value.row_close[write_slot] = voted.tag[STAGE_X].close;
      end

      if (go) begin
        // stage tags move on
        for (int s = STAGE_X; s > 0; s--) value.tag[s] = voted.tag[s - 1];

        // A retake closes the stages from the history stage to the one after the walk step into
        // a ring of eight, so every beat in it comes round once and the failed beat reaches the
        // walk step first. The failing cycle puts a bubble into the history stage, and the stage
        // after the ring takes bubbles while it turns.
        if (rotating_copy) begin
          value.tag[STAGE_H + 1]       = voted.tag[STAGE_H];
          value.tag[STAGE_H + 1].valid = 1'b0;
          value.tag[STAGE_H + 1].close = 1'b0;
          value.tag[STAGE_B]           = voted.tag[STAGE_H];
          value.retake                 = voted.retake - 3'd1;
        end else if (fail_copy[c]) begin
          value.tag[STAGE_B].valid = 1'b0;
          value.tag[STAGE_B].close = 1'b0;
          value.retake             = 3'd7;
        end

        if (front_copy) begin
          // A bubble keeps the count of the tag before it, so that each copy's count passes a
          // multiplexer of its own and the deformatter's count drives no flip-flop of two copies.
          value.tag[STAGE_A] = '{1'b0, 1'b0, voted.tag[STAGE_A].core, voted.tag[STAGE_A].count};
          if (own_valid) begin
            value.tag[STAGE_A] = '{1'b1, 1'b0, own_core, own_count};
          end else if (closing) begin
            value.tag[STAGE_A] = '{1'b1, 1'b1, closing_core, 4'd0};
            value.close_done[closing_core] = 1'b1;
          end
        end else begin
          value.tag[STAGE_A] = voted.tag[STAGE_A];
        end

        // walk step and the entry read for the beat behind it
        if (walk_copy[c]) value.last = exit_copy[c];
        value.same  = voted.tag[STAGE_G].valid & voted.tag[STAGE_R].valid &
                      voted.tag[STAGE_G].core == voted.tag[STAGE_R].core;
        value.pre   = context_voted[c][voted.tag[STAGE_G].core];
        value.entry = entry_copy[c];
        // the count of a bubble is never used, and is cleared so that it holds no unwritten value
        value.total = voted.tag[STAGE_X - 1].valid ? i_total : 4'd0;
      end
      for (int p = 0; p < CORES; p++) if (!voted.close_seen[p]) value.close_done[p] = 1'b0;
      for (int p = 0; p < CORES; p++) value.close_seen[p] = close_req_tmr[p][c];

      // packet step, and the slots that the next packets are read from
      value.cursor = step.cursor;
      if (step.done) value.head = step.next_slot;
      value.rows = voted.rows - 2'(step.done) + 2'(writing);
      left = voted.row_total[voted.head] - voted.cursor;
      value.pick_slot[0] = voted.head;
      value.pick_slot[1] = left >= 4'd2 ? voted.head : step.next_slot;
      value.pick_slot[2] = left >= 4'd3 ? voted.head : step.next_slot;
      value.pick_core    = voted.row_core[voted.head];
      value.group_core   = voted.pick_core;
      control_next[c] = value;
    end

    tmr_reg #(.WIDTH($bits(control_t)), .RESET_VALUE(CONTROL_RESET), .REPORT_MISMATCH(c == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (control_q[(c + 1) % 3]),
      .copy_b   (control_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (control_next[c]),
      .q        (control_q[c]),
      .voted    (control_voted[c]),
      .mismatch (control_mismatch[c])
    );
  end

endmodule
