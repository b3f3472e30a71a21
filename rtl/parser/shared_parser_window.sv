// Shared parser beat tables, walk state and packet queue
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
  input  logic [CORES-1:0][3:0]  in_count,
  output logic [CORES-1:0]       in_ready,

  input  logic [CORES-1:0]       close_req,
  input  logic [CORES-1:0][3:0]  close_cause,
  output logic [CORES-1:0]       close_ack,

  output group_t                group,
  output logic [2:0]            group_core,
  output logic [2:0][2:0]       group_core_copy,
  output logic [2:0]            control_mismatch,
  output logic [2:0]            context_mismatch
);

  localparam int QUEUE = 12;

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

  localparam state_t HUNT_START = '{mode: MODE_HUNT, d: 4'd8, m: 3'd0};
  localparam state_t HUNT_HERE  = '{mode: MODE_HUNT, d: 4'd0, m: 3'd0};

  // a table row; keep adds the beat's bytes to the carried m
  typedef struct packed {
    state_t exit;
    logic   keep;
  } row_t;

  // pipeline stages: input, history, classify, three doublings, walk ends, rows (the walk step),
  // packet starts, ranks, start list, record, queue write
  localparam int STAGE_A = 0;
  localparam int STAGE_B = 1;
  localparam int STAGE_F = 5;
  localparam int STAGE_G = 6;
  localparam int STAGE_R = 7;
  localparam int STAGE_H = 8;
  localparam int STAGE_X = 11;
  localparam int STAGE_S = 12;
  localparam int STAGES  = 13;

  typedef struct packed {
    logic       valid;
    logic       close;
    logic [2:0] core;
    logic [3:0] count;
  } tag_t;

  // triplicated control: stage tags, close handshakes, the walk step's bypass, the queue
  typedef struct packed {
    logic [CORES-1:0]            close_seen;
    logic [CORES-1:0]            close_done;
    tag_t [STAGES-1:0]           tag;
    logic                        same;
    state_t                      pre;
    state_t                      last;
    state_t                      entry;
    logic [1:0]                  phase;
    logic [3:0]                  total;
    logic [2:0]                  chunk;
    logic [QUEUE-1:0]            tail;
    logic [QUEUE-1:0]            head;
    logic [QUEUE-1:0]            full;
    logic [3:0]                  used;
    logic [QUEUE-1:0][2:0]       entry_core;
    logic [QUEUE-1:0]            entry_close;
    logic [QUEUE-1:0]            entry_link;
    logic [2:0]                  last_core;
    logic                        last_close;
    logic [2:0]                  group_core;
  } control_t;

  localparam control_t CONTROL_RESET = '{close_seen: '0, close_done: '0, tag: '0, same: 1'b0, pre: HUNT_START, last: HUNT_START,
                                         entry: HUNT_START, phase: 2'd0, total: 4'd0, chunk: 3'd0, tail: QUEUE'(1), head: QUEUE'(1),
                                         full: '0, used: 4'd0, entry_core: '0, entry_close: '0, entry_link: '0,
                                         last_core: 3'd0, last_close: 1'b1, group_core: 3'd0};

  control_t control_q [3];
  control_t control_voted [3];
  control_t control_next [3];
  /* verilator lint_off UNUSEDSIGNAL */
  control_t control;
  /* verilator lint_on UNUSEDSIGNAL */
  assign control = control_voted[0];

  logic advance;
  logic [2:0] close_core;

  // queue room, and the advance of every stage up to the record stage
  logic room;
  logic go_copy [3];
  assign room    = control.used <= 4'(QUEUE - 4);
  assign advance = go_copy[0];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic free;
      logic last;
      free = ~control_voted[c].tag[STAGE_S].valid | control_voted[c].used <= 4'(QUEUE - 4);
      last = control_voted[c].tag[STAGE_X].close | control_voted[c].total <= 4'(4 * control_voted[c].phase + 4);
      go_copy[c] = ~control_voted[c].tag[STAGE_X].valid | (last & free);
    end
  end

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
  // at least every third cycle. The ready then depends on the queue alone.
  assign in_ready = {CORES{advance}};

  // input stage
  logic [7:0][8:0] a_byte;
  logic [3:0]      a_cause;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int b = 0; b < 8; b++) a_byte[b] <= {beat_parity[b], beat_bytes[8*b +: 8]};
      a_cause <= close_cause[close_core];
    end
  end

  // Each core's last eight bytes, kept whatever its walk state, so that a SYNC pattern and a
  // packet split across beats can be read from them. The beat before of the same core is
  // still in the history stage, so its result is taken from there.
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
    for (int i = 0; i < 8; i++) begin
      b_after[i] = b_hist[i];
      for (int v = 1; v <= 8; v++)
        if (control.tag[STAGE_B].count == 4'(v)) b_after[i] = b_comb[i + v];
    end
  end

  shared_parser_store #(.WIDTH(72), .ENTRIES(CORES), .RESET(1'b0)) history (
    .clk         (clk),
    .rst         (rst),
    .write       (control.tag[STAGE_B].valid & advance),
    .write_index (control.tag[STAGE_B].core),
    .write_value (b_after),
    .read_index  (control.tag[STAGE_A].core),
    .read_value  (hist_stored)
  );

  assign hist_read = control.tag[STAGE_B].valid && control.tag[STAGE_B].core == control.tag[STAGE_A].core
                     ? b_after : hist_stored;

  always_ff @(posedge clk) begin
    if (advance) begin
      b_byte  <= a_byte;
      b_hist  <= hist_read;
      b_cause <= a_cause;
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

  walk_t            c_walk_next;
  logic [3:0]       b_count;
  assign b_count = control.tag[STAGE_B].count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      header_t    header;
      logic       in_beat;
      logic [3:0] length;
      header = classify(b_byte[i]);
      in_beat = 4'(i) < b_count;
      length = 4'(header.size) + 4'd1;
      c_walk_next.to_pending[i] = in_beat & header.kind == PACKET_SYNC;
      c_walk_next.to_hunt[i]    = in_beat & header.kind == PACKET_ERROR;
      c_walk_next.jump[i]       = in_beat && header.kind != PACKET_SYNC && header.kind != PACKET_ERROR
                                  ? 4'(i) + length : 4'(i);
      c_walk_next.seen[i]       = in_beat ? 8'(1 << i) : 8'd0;
      c_walk_next.emits[i]      = in_beat & ((header.kind != PACKET_SYNC && header.kind != PACKET_PAD &&
                                             4'(i) + length <= b_count) | header.kind == PACKET_ERROR);
      c_walk_next.found[i]      = in_beat & byte_is(b_comb[i], 8'h3a) & byte_is(b_comb[i + 1], 8'hc5) &
                                  byte_is(b_comb[i + 2], 8'h5c) & byte_is(b_comb[i + 3], 8'ha3) &
                                  byte_is(b_comb[i + 8], 8'h26);
    end
  end

  // Table stages carry a parity bit over their steering fields. A failed check makes the beat a
  // decode error in the walk step.
  walk_t            c_walk, d_walk, e_walk, f_walk;
  logic             c_parity, d_parity, e_parity, f_parity;
  logic             c_bad, d_bad, e_bad, f_bad;
  logic [15:0][8:0] c_comb, d_comb, e_comb, f_comb, g_comb, r_comb, h_comb, i_comb, j_comb;
  logic [3:0]       c_cause, d_cause, e_cause, f_cause, g_cause, r_cause, h_cause, i_cause, j_cause;

  // double the jumps: after three stages each start holds its walk's end and the bytes it met
  function automatic walk_t doubled(input walk_t walk);
    walk_t result;
    result = walk;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] step;
      step = walk.jump[i];
      if (step < 4'd8) begin
        result.jump[i] = walk.jump[step[2:0]];
        result.seen[i] = walk.seen[i] | walk.seen[step[2:0]];
      end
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

  walk_t d_walk_next, e_walk_next, f_walk_next;
  assign d_walk_next = doubled(c_walk);
  assign e_walk_next = doubled(d_walk);
  assign f_walk_next = doubled(e_walk);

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

  rows_t      r_rows_next;
  rows_t      r_rows;
  logic       r_rows_parity;
  ends_t      r_ends;
  logic       r_bad;
  logic [3:0] g_count;
  assign g_count = control.tag[STAGE_G].count;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [3:0] after;
      after = 4'(d + 1);
      if (4'(d) < g_count) begin
        r_rows_next.in_sync[d] = '{exit: g_ends.exit[d], keep: 1'b0};
        if (g_ends.found[d])             r_rows_next.pending[d] = '{exit: g_ends.exit[d], keep: 1'b0};
        else if (g_ends.hunt_hit[after]) r_rows_next.pending[d] = '{exit: g_ends.exit[g_ends.hunt_at[after]], keep: 1'b0};
        else                             r_rows_next.pending[d] = '{exit: HUNT_HERE, keep: 1'b0};
      end else begin
        r_rows_next.in_sync[d] = '{exit: '{mode: MODE_SYNC, d: 4'(d) - g_count, m: 3'd0}, keep: 4'(d) != g_count};
        r_rows_next.pending[d] = '{exit: '{mode: MODE_PENDING, d: 4'(d) - g_count, m: 3'd0}, keep: 1'b0};
      end
    end
    for (int x = 0; x <= 8; x++) begin
      if (4'(x) < g_count)
        r_rows_next.hunt[x] = '{exit: g_ends.hunt_hit[x] ? g_ends.exit[g_ends.hunt_at[x]] : HUNT_HERE, keep: 1'b0};
      else
        r_rows_next.hunt[x] = '{exit: '{mode: MODE_HUNT, d: 4'(x) - g_count, m: 3'd0}, keep: 1'b0};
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
    end
  end

  // The walk step: each copy takes its core's entry state (or the last exit when the beat before
  // was of the same core), picks that row, and writes the exit back. The row check runs beside it.
  logic   rows_bad;
  state_t exit_copy [3];
  state_t entry_copy [3];
  assign rows_bad = r_bad | (^{r_rows, r_rows_parity});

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
      row   = row_of(r_rows, entry.mode, entry.d);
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
      end else if (rows_bad) begin
        result = HUNT_HERE;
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
  logic            h_bad;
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
    end else if (h_bad) begin
      h_start_next = 16'h0100;
      h_error_next = 16'h0100;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          h_bad <= 1'b0;
    else if (advance) h_bad <= rows_bad & control.tag[STAGE_R].valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      h_ends  <= r_ends;
      h_start <= h_start_next;
      h_error <= h_error_next;
    end
  end

  // rank the starts, then list them in stream order
  logic [15:0][3:0] i_rank;
  logic [15:0]      i_start;
  logic [15:0]      i_error;
  logic [3:0]       i_total;
  logic [11:0][3:0] j_list;
  logic [15:0][3:0] i_rank_next;
  logic [3:0]       i_total_next;
  logic [11:0][3:0] j_list_next;
  logic [15:0]      j_error;

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int j = 0; j < 16; j++) begin
      i_rank_next[j] = rank;
      rank           = rank + 4'(h_start[j]);
    end
    i_total_next = rank;
    for (int k = 0; k < 12; k++) begin
      j_list_next[k] = '0;
      for (int j = 0; j < 16; j++) if (i_start[j] && i_rank[j] == 4'(k)) j_list_next[k] = j_list_next[k] | 4'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      i_rank  <= i_rank_next;
      i_total <= i_total_next;
      i_start <= h_start;
      i_error <= h_error;
      j_list  <= j_list_next;
      j_error <= i_error;
    end
  end

  // The record stage hands its packets on four at a time, and a close as an entry of its own.
  logic [15:0][8:0] x_comb;
  logic [11:0][3:0] x_list;
  logic [15:0]      x_error;
  logic [3:0]       x_cause;

  assign x_list  = j_list;
  assign x_error = j_error;

  always_ff @(posedge clk) begin
    if (advance) begin
      x_comb  <= j_comb;
      x_cause <= j_cause;
    end
  end

  // Queue entries lie in four banks (entry e in bank e mod 4), so that a write of up to four
  // packets needs no more than a four-way multiplexer in front of an entry.
  typedef struct packed {
    logic [7:0][8:0] bytes;
    logic [3:0]      cause;
    logic            error;
  } chunk_t;

  typedef struct packed {
    logic [7:0][8:0] bytes;
    logic [3:0]      cause;
    logic            fits_second;
    logic            fits_third;
    logic            full_stamp;
    logic            error;
  } packet_t;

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

  // cut the record stage's next four packets
  chunk_t [3:0] s_chunk;
  logic         s_free;
  assign s_free = ~control.tag[STAGE_S].valid | room;

  always_ff @(posedge clk) begin
    if (s_free) begin
      for (int w = 0; w < 4; w++) begin
        logic [3:0] start;
        start = x_list[4 * control.phase + w];
        s_chunk[w].bytes <= packet_from(x_comb, start);
        s_chunk[w].cause <= x_cause;
        s_chunk[w].error <= x_error[start];
      end
    end
  end

  // classify each header once more for the queue step's slot tests, and turn to the tail's bank
  packet_t [3:0] slot_packet;
  packet_t [3:0] bank_packet;
  logic [1:0]    tail_bank;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      header_t header;
      header = classify(s_chunk[w].bytes[0]);
      if (s_chunk[w].error) header = '{kind: PACKET_ERROR, size: 3'd0};
      slot_packet[w].bytes       = s_chunk[w].bytes;
      slot_packet[w].cause       = s_chunk[w].cause;
      slot_packet[w].fits_second = header.size <= 3'd4;
      slot_packet[w].fits_third  = header.size <= 3'd2;
      slot_packet[w].full_stamp  = header.kind == PACKET_TIMESTAMP && header.size == 3'd6;
      slot_packet[w].error       = header.kind == PACKET_ERROR;
    end
    tail_bank = '0;
    for (int e = 0; e < QUEUE; e++) if (control.tail[e]) tail_bank = 2'(e % 4);
    for (int k = 0; k < 4; k++) bank_packet[k] = slot_packet[2'(k) - tail_bank];
  end

  // entries written this cycle, from the tail on
  logic [QUEUE-1:0] written;
  logic             writing;
  assign writing = control.tag[STAGE_S].valid & room;

  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      written[e] = 1'b0;
      for (int w = 0; w < 4; w++)
        if (control.tail[(e - w + QUEUE) % QUEUE] && 3'(w) < control.chunk) written[e] = writing;
    end
  end

  packet_t [QUEUE-1:0] queue;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) if (written[e]) queue[e] <= bank_packet[e % 4];
  end

  // The queue step: take the head entry and up to two more of the same core, if they fit the
  // group's second and third slots. Each copy decides from its own vote.
  logic [QUEUE-1:0] take_two [3];
  logic [QUEUE-1:0] take_three [3];
  logic             took [3];
  logic             took_two [3];
  logic             took_three [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [QUEUE-1:0] head;
      logic [QUEUE-1:0] full;
      logic [QUEUE-1:0] link;
      logic             two;
      logic             three;
      head  = control_voted[c].head;
      full  = control_voted[c].full;
      link  = control_voted[c].entry_link;
      two   = 1'b0;
      three = 1'b0;
      for (int e = 0; e < QUEUE; e++) begin
        int n1, n2;
        n1 = (e + 1) % QUEUE;
        n2 = (e + 2) % QUEUE;
        take_two[c][e]   = full[n1] & link[n1] & ~queue[e].error & queue[n1].fits_second;
        take_three[c][e] = full[n2] & link[n2] & ~queue[n1].error & ~queue[e].full_stamp & queue[n2].fits_third;
        if (head[e] && take_two[c][e]) two = 1'b1;
        if (head[e] && take_two[c][e] && take_three[c][e]) three = 1'b1;
      end
      took[c]       = |(head & full);
      took_two[c]   = took[c] & two;
      took_three[c] = took[c] & three;
    end
  end

  // Group from the head entries. The header is classified again from its byte, and an entry whose
  // stored slot tests disagree with it becomes a decode error.
  group_t group_next;

  // Read only the bytes a slot can carry: seven after the first header, four after the second
  // and two after the third.
  function automatic packet_t entry_at(input packet_t [QUEUE-1:0] entries, input logic [QUEUE-1:0] head,
                                       input int offset, input int bytes);
    packet_t value;
    packet_t entry;
    value = '0;
    for (int e = 0; e < QUEUE; e++) begin
      entry = entries[(e + offset) % QUEUE];
      for (int b = bytes + 1; b < 8; b++) entry.bytes[b] = '0;
      if (offset != 0) entry.cause = '0;
      if (head[e]) value = value | entry;
    end
    return value;
  endfunction

  always_comb begin
    packet_t [2:0] slot;
    logic          close_first;
    slot[0] = entry_at(queue, control.head, 0, 7);
    slot[1] = entry_at(queue, control.head, 1, 4);
    slot[2] = entry_at(queue, control.head, 2, 2);
    close_first = |(control.head & control.entry_close);
    group_next = '0;
    group_next.close   = took[0] & close_first;
    group_next.cause   = slot[0].cause;
    group_next.packets = {took_three[0], took_two[0], took[0] & ~close_first};
    for (int k = 0; k < 3; k++) begin
      header_t header;
      logic    agree;
      header = classify(slot[k].bytes[0]);
      if (slot[k].error) header = '{kind: PACKET_ERROR, size: 3'd0};
      agree  = slot[k].fits_second == (header.size <= 3'd4) && slot[k].fits_third == (header.size <= 3'd2) &&
               slot[k].full_stamp == (header.kind == PACKET_TIMESTAMP && header.size == 3'd6) &&
               slot[k].error == (header.kind == PACKET_ERROR);
      group_next.kind[k] = agree ? header.kind : PACKET_ERROR;
      group_next.size[k] = header.size;
    end
    for (int m = 0; m < 7; m++) group_next.first[m] = slot[0].bytes[m + 1];
    for (int m = 0; m < 4; m++) group_next.second[m] = slot[1].bytes[m + 1];
    for (int m = 0; m < 2; m++) group_next.third[m] = slot[2].bytes[m + 1];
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
      if (control_voted[c].tag[STAGE_R].valid && go_copy[c])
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
      control_t         value;
      logic             go;
      logic             closing;
      logic [2:0]       closing_core;
      logic             own_valid;
      logic [2:0]       own_core;
      logic [3:0]       own_count;
      logic             fits;
      logic             free;
      logic             move;
      logic [3:0]       left;
      logic [3:0]       step;
      logic [QUEUE-1:0] taken;
      logic [QUEUE-1:0] tail;
      value = control_voted[c];
      tail  = control_voted[c].tail;

      // record stage and queue write, from this copy's vote
      fits = value.used <= 4'(QUEUE - 4);
      free = ~value.tag[STAGE_S].valid | fits;
      move = value.tag[STAGE_X].valid & free;
      left = value.total - 4'(4 * value.phase);
      go   = go_copy[c];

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
          own_count = in_count[p];
        end

      if (go) begin
        // stage tags move on up to the record stage
        for (int s = STAGE_X; s > 0; s--) value.tag[s] = control_voted[c].tag[s - 1];
        value.tag[STAGE_A] = '0;
        if (own_valid) begin
          value.tag[STAGE_A] = '{valid: 1'b1, close: 1'b0, core: own_core, count: own_count};
        end else if (closing) begin
          value.tag[STAGE_A] = '{valid: 1'b1, close: 1'b1, core: closing_core, count: 4'd0};
          value.close_done[closing_core] = 1'b1;
        end

        // walk step and the entry read for the beat behind it
        if (control_voted[c].tag[STAGE_R].valid) value.last = exit_copy[c];
        value.same  = control_voted[c].tag[STAGE_G].valid & control_voted[c].tag[STAGE_R].valid &
                      control_voted[c].tag[STAGE_G].core == control_voted[c].tag[STAGE_R].core;
        value.pre   = context_voted[c][control_voted[c].tag[STAGE_G].core];
        value.entry = entry_copy[c];
      end
      for (int p = 0; p < CORES; p++) if (!control_voted[c].close_seen[p]) value.close_done[p] = 1'b0;
      value.close_seen = close_req;

      // queue write
      if (control_voted[c].tag[STAGE_S].valid && fits) begin
        for (int w = 0; w < 4; w++) begin
          if (3'(w) < control_voted[c].chunk) begin
            for (int e = 0; e < QUEUE; e++)
              if (tail[e]) begin
                value.full[e]        = 1'b1;
                value.entry_core[e]  = control_voted[c].tag[STAGE_S].core;
                value.entry_close[e] = control_voted[c].tag[STAGE_S].close;
                value.entry_link[e]  = w == 0 ? control_voted[c].last_core == control_voted[c].tag[STAGE_S].core &
                                                ~control_voted[c].last_close & ~control_voted[c].tag[STAGE_S].close
                                              : 1'b1;
              end
            tail = {tail[QUEUE-2:0], tail[QUEUE-1]};
          end
        end
        value.last_core  = control_voted[c].tag[STAGE_S].core;
        value.last_close = control_voted[c].tag[STAGE_S].close;
        value.tail       = tail;
      end

      // next four packets of the record stage, or the next record
      if (free) begin
        value.tag[STAGE_S]       = control_voted[c].tag[STAGE_X];
        value.tag[STAGE_S].valid = move & (control_voted[c].tag[STAGE_X].close || control_voted[c].total >
                                                                                   4'(4 * control_voted[c].phase));
        value.chunk              = control_voted[c].tag[STAGE_X].close ? 3'd1 : (left > 4'd4 ? 3'd4 : 3'(left));
      end
      if (go) begin
        value.total = i_total;
        value.phase = 2'd0;
      end else if (move) begin
        value.phase = control_voted[c].phase + 2'd1;
      end

      // queue step
      step  = took[c] ? 4'd1 + 4'(took_two[c]) + 4'(took_three[c]) : 4'd0;
      taken = '0;
      for (int e = 0; e < QUEUE; e++) begin
        if (control_voted[c].head[e]) begin
          taken[e] = took[c];
          taken[(e + 1) % QUEUE] = took_two[c];
          taken[(e + 2) % QUEUE] = took_three[c];
        end
      end
      value.full = value.full & ~taken;
      for (int e = 0; e < QUEUE; e++) begin
        value.head[e] = (control_voted[c].head[e] & ~took[c]) |
                        (control_voted[c].head[(e + QUEUE - 1) % QUEUE] & took[c] & ~took_two[c]) |
                        (control_voted[c].head[(e + QUEUE - 2) % QUEUE] & took_two[c] & ~took_three[c]) |
                        (control_voted[c].head[(e + QUEUE - 3) % QUEUE] & took_three[c]);
      end
      value.used = control_voted[c].used - step +
                   (control_voted[c].tag[STAGE_S].valid && fits ? 4'(control_voted[c].chunk) : 4'd0);
      value.group_core = '0;
      for (int e = 0; e < QUEUE; e++) if (control_voted[c].head[e]) value.group_core = control_voted[c].entry_core[e];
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
