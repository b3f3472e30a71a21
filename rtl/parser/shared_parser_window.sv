// Shared parser byte ring, context switch and header walk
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

  localparam int DEPTH = 16;

  // triplicated control: ring pointers of the current core, close handshakes, beat FIFO with
  // core tags, the core tags of the pick stages, and the context of the core last switched out
  typedef struct packed {
    logic [3:0]            start;
    logic                  start_lap;
    logic [3:0]            write;
    logic                  write_lap;
    logic                  hunt;
    logic [2:0]            current;
    logic [CORES-1:0]      close_done;
    logic [2:0][3:0]       beat_count;
    logic [2:0][2:0]       beat_core;
    logic [1:0]            fifo_write;
    logic [1:0]            fifo_read;
    logic [1:0]            beats;
    logic [2:0]            pick_core;
    logic [2:0]            group_core;
    logic                  staged;
    logic [2:0]            staged_core;
    logic [3:0]            staged_start;
    logic [3:0]            staged_count;
    logic                  staged_hunt;
    logic                  save;
    logic [2:0]            save_core;
    logic [3:0]            save_start;
    logic [3:0]            save_count;
    logic                  save_hunt;
  } control_t;

  function automatic control_t control_reset();
    control_t value;
    value             = '0;
    value.hunt        = 1'b1;
    value.staged_hunt = 1'b1;
    value.save_hunt   = 1'b1;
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

  // vote each core's beat valid and take the beat of the core that has one
  logic [CORES-1:0] core_valid;
  logic             in_valid;
  logic [63:0]      beat_bytes;
  logic [7:0]       beat_parity;
  logic [3:0]       beat_count;
  logic             push;
  logic             pop;

  always_comb begin
    beat_bytes  = '0;
    beat_parity = '0;
    beat_count  = '0;
    for (int p = 0; p < CORES; p++) begin
      core_valid[p] = (in_valid_tmr[p][0] & in_valid_tmr[p][1]) | (in_valid_tmr[p][0] & in_valid_tmr[p][2]) |
                      (in_valid_tmr[p][1] & in_valid_tmr[p][2]);
      beat_bytes  = beat_bytes | (in_bytes[p] & {64{core_valid[p]}});
      beat_parity = beat_parity | (in_parity[p] & {8{core_valid[p]}});
      beat_count  = beat_count | (in_count[p] & {4{core_valid[p]}});
    end
  end

  assign in_valid = |core_valid;
  // Hold three beats, so that the next core's first beat is known while the current core's second
  // beat is walked, and the switch costs no cycle of its own.
  assign in_ready = {CORES{control.beats != 2'd3}};
  assign push     = in_valid & (control.beats != 2'd3);

  logic [2:0][7:0][8:0] fifo_byte;

  always_ff @(posedge clk) begin
    if (push) begin
      for (int b = 0; b < 8; b++) fifo_byte[control.fifo_write][b] <= {beat_parity[b], beat_bytes[8*b +: 8]};
    end
  end

  logic [7:0][8:0] head_byte;
  logic [3:0]      head_count;
  logic [2:0]      head_core;
  logic            head_valid;
  assign head_byte  = fifo_byte[control.fifo_read];
  assign head_count = control.beat_count[control.fifo_read];
  assign head_core  = control.beat_core[control.fifo_read];
  assign head_valid = control.beats != 2'd0;

  // header marks kept beside each ring byte, taken from the byte as it is written, with their own parity
  typedef struct packed {
    logic       parity;
    logic [2:0] size;
    logic       pad;
    logic       sync;
    logic       error;
    logic       c5;
    logic       x5c;
    logic       a3;
    logic       x26;
  } mark_t;

  function automatic mark_t mark_of(input logic [8:0] value);
    mark_t   mark;
    header_t header;
    logic    parity_ok;
    header      = classify(value);
    parity_ok   = ^value == 1'b0;
    mark.size   = header.size;
    mark.pad    = parity_ok && value[7:0] == 8'h00;
    mark.sync   = header.kind == PACKET_SYNC;
    mark.error  = header.kind == PACKET_ERROR;
    mark.c5     = parity_ok && value[7:0] == 8'hc5;
    mark.x5c    = parity_ok && value[7:0] == 8'h5c;
    mark.a3     = parity_ok && value[7:0] == 8'ha3;
    mark.x26    = parity_ok && value[7:0] == 8'h26;
    mark.parity = ^{mark.size, mark.pad, mark.sync, mark.error, mark.c5, mark.x5c, mark.a3, mark.x26};
    return mark;
  endfunction

  // ring of bytes of the current core; byte i sits in lane i mod 8 of a beat written at the write pointer
  logic [DEPTH-1:0][8:0] ring;
  mark_t [DEPTH-1:0]     ring_mark;
  logic [7:0][8:0]       lane;
  mark_t [7:0]           lane_mark;
  logic [DEPTH-1:0]      ring_enable;
  logic [DEPTH-1:0]      ring_take;

  // A core switched out keeps at most eight bytes, which lie in the eight positions below the write
  // pointer, so each lane holds one of them. A switch puts the carried lanes back into both halves of
  // the ring at the saved start, and the beat after them.
  logic                  switch_pop;
  logic                  switch_ready;
  logic                  drained;
  logic [3:0]            load_start;
  logic [3:0]            load_count;
  logic [3:0]            load_end;
  logic [7:0][8:0]       load_byte;
  mark_t [7:0]           load_mark;

  // The head beat goes to the current core at the write pointer, or to the core switched in after
  // its carried bytes. Which one is known from the head core alone, ahead of the walk.
  logic [3:0]       refill_base;
  logic [7:0]       count_mask;
  logic [DEPTH-1:0] load_mask;

  always_comb begin
    load_end    = load_start + load_count;
    refill_base = head_core == control.current ? control.write : load_end;
    for (int l = 0; l < 8; l++) begin
      lane[l]      = head_byte[3'(l) - refill_base[2:0]];
      lane_mark[l] = mark_of(lane[l]);
    end
    count_mask = '0;
    for (int v = 0; v < 16; v++)
      if (head_count == 4'(v)) count_mask = 8'((16'd1 << v) - 16'd1);
    for (int i = 0; i < DEPTH; i++) begin
      load_mask[i] = 1'b0;
      for (int v = 0; v < DEPTH; v++)
        if (refill_base == 4'(v) && (i - v + DEPTH) % DEPTH < 8) load_mask[i] = count_mask[(i - v + DEPTH) % DEPTH];
      // Take the lanes from an early test, since a pop and a switch never meet, and enable the
      // write from the late pop and drained alone.
      ring_take[i]   = load_mask[i] & head_valid & (head_core == control.current | head_core == control.staged_core);
      ring_enable[i] = (pop & load_mask[i]) | (drained & switch_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      if (ring_enable[i]) begin
        ring[i]      <= ring_take[i] ? lane[i % 8] : load_byte[i % 8];
        ring_mark[i] <= ring_take[i] ? lane_mark[i % 8] : load_mark[i % 8];
      end
  end

  // every ring byte as a possible header; a mark failing parity makes an error header
  logic [DEPTH-1:0][2:0] size;
  logic [DEPTH-1:0]      is_pad;
  logic [DEPTH-1:0]      is_sync;
  logic [DEPTH-1:0]      is_error;
  logic [DEPTH-1:0]      mark_c5;
  logic [DEPTH-1:0]      mark_5c;
  logic [DEPTH-1:0]      mark_a3;
  logic [DEPTH-1:0]      mark_26;
  logic [DEPTH-1:0][3:0] need;
  logic [DEPTH-1:0][8:1] avail;
  logic [DEPTH-1:0]      complete;
  logic [DEPTH-1:0]      sync_ok;
  logic [DEPTH-1:0]      bad;
  logic [DEPTH-1:0]      later;
  logic [DEPTH-1:0]      fits_second;
  logic [DEPTH-1:0]      fits_third;
  logic [DEPTH-1:0]      write_at;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic mark_ok;
      mark_ok     = ^ring_mark[i] == 1'b0;
      size[i]     = ring_mark[i].size;
      is_pad[i]   = mark_ok & ring_mark[i].pad;
      is_sync[i]  = mark_ok & ring_mark[i].sync;
      is_error[i] = ~mark_ok | ring_mark[i].error;
      mark_c5[i]  = mark_ok & ring_mark[i].c5;
      mark_5c[i]  = mark_ok & ring_mark[i].x5c;
      mark_a3[i]  = mark_ok & ring_mark[i].a3;
      mark_26[i]  = mark_ok & ring_mark[i].x26;
      // a SYNC is decided only when its TIMESTAMP header is in
      need[i]     = is_sync[i] ? 4'd8 : (is_error[i] ? 4'd0 : {1'b0, size[i]});
      // thermometer of the bytes present from i onwards less one
      avail[i] = '0;
      for (int v = 0; v < DEPTH; v++)
        if (control.write == 4'(v))
          for (int n = 1; n <= 8; n++) avail[i][n] = (v - i - 1 + 2 * DEPTH) % DEPTH >= n;
      complete[i] = 1'b1;
      for (int n = 1; n <= 8; n++)
        if (need[i] == 4'(n)) complete[i] = avail[i][n];
      write_at[i] = control.write == 4'(i);
    end
    for (int i = 0; i < DEPTH; i++) begin
      sync_ok[i]     = mark_c5[(i + 1) % DEPTH] & mark_5c[(i + 2) % DEPTH] & mark_a3[(i + 3) % DEPTH] &
                       mark_26[(i + 8) % DEPTH];
      bad[i]         = is_error[i] | (is_sync[i] & ~sync_ok[i]);
      later[i]       = complete[i] & ~write_at[i];
      // the second slot takes at most 4 payload bytes and the third at most 2
      fits_second[i] = bad[i] | (~is_sync[i] & size[i] <= 3'd4);
      fits_third[i]  = bad[i] | (~is_sync[i] & size[i] <= 3'd2);
    end
  end

  // Skip the run of PAD bytes after the last packet walked, up to eight. The port fills most frames
  // with PAD, and walking them three a cycle would let the engine fall behind a frame every three cycles.
  logic [DEPTH-1:0][3:0] pad_run;
  logic [DEPTH-1:0]      rest_empty;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [7:0] run;
      logic       still;
      still  = is_pad[i] & ~write_at[i];
      run[0] = still;
      for (int n = 1; n < 8; n++) begin
        still  = still & is_pad[(i + n) % DEPTH] & avail[i][n];
        run[n] = still;
      end
      pad_run[i]    = 4'($countones(run));
      // nothing left but PAD from here, assuming a walk has taken the bytes before
      rest_empty[i] = write_at[i];
      for (int n = 0; n < 8; n++) if (run[n] && !avail[i][n + 1]) rest_empty[i] = 1'b1;
    end
  end

  // header position after a packet and after the PAD run at each byte; bit 4 flags a wrap
  logic [DEPTH-1:0][4:0] next_at;
  logic [DEPTH-1:0][4:0] after_at;
  logic [DEPTH-1:0][4:0] pad_to;
  always_comb begin
    // select constants rather than add, so that synthesis cannot move the adders behind the lookups
    for (int i = 0; i < DEPTH; i++) begin
      next_at[i]  = '0;
      pad_to[i]   = '0;
      after_at[i] = 5'(i + 1);
      for (int d = 0; d < 8; d++) if (size[i] == 3'(d)) next_at[i] = 5'(i + d + 1);
      for (int n = 0; n <= 8; n++) if (pad_run[i] == 4'(n)) pad_to[i] = 5'(i + n);
    end
  end

  // ring state at the start
  logic [DEPTH-1:0] start_at;
  logic             same;
  logic             empty;
  logic             full;

  always_comb for (int i = 0; i < DEPTH; i++) start_at[i] = control.start == 4'(i);
  assign same  = control.start == control.write;
  assign empty = same & (control.start_lap == control.write_lap);
  assign full  = same & (control.start_lap != control.write_lap);

  // The walk and the refill read the start from the other two voters, which spreads the load of
  // the start over three nets.
  logic [3:0] walk_start;
  logic [3:0] refill_start;
  assign walk_start   = control_voted[1].start;
  assign refill_start = control_voted[2].start;

  // walk three packets by pointer addition
  logic             close_take;
  logic             walking;
  logic [4:0]       jump1, jump2, jump3;
  logic [3:0]       at1, at2;
  logic             valid1, valid2, valid3;
  logic             error1, error2, error3;
  logic             full_stamp_first;
  logic [DEPTH-1:0] second_ok;
  logic [DEPTH-1:0] third_ok;

  assign close_take       = close_req[control.current] & ~control.close_done[control.current];
  assign walking          = ~control.hunt & ~close_take;
  assign full_stamp_first = mark_26[walk_start];
  assign second_ok        = later & fits_second;
  assign third_ok         = later & fits_third;

  assign jump1  = next_at[walk_start];
  assign at1    = jump1[3:0];
  assign jump2  = next_at[at1];
  assign at2    = jump2[3:0];
  assign jump3  = next_at[at2];

  assign valid1 = walking & ~empty & complete[walk_start];
  assign error1 = bad[walk_start];
  assign valid2 = valid1 & ~error1 & second_ok[at1];
  assign error2 = bad[at1];
  // a full TIMESTAMP first leaves room for one more packet in the four write slots
  assign valid3 = valid2 & ~error2 & ~full_stamp_first & third_ok[at2];
  assign error3 = bad[at2];

  // End the walk after one, two or three packets side by side, each with its PAD run skipped, and
  // choose one last. The walk wraps at most once, since it takes at most fifteen bytes.
  logic [4:0] walk_to;
  logic [4:0] skip1, skip2, skip3;
  logic [4:0] end1, end2, end3;
  logic       empty1, empty2, empty3;

  always_comb begin
    skip1  = error1 ? after_at[walk_start] : jump1;
    skip2  = error2 ? after_at[at1] : jump2;
    skip3  = error3 ? after_at[at2] : jump3;
    end1   = pad_to[skip1[3:0]];
    end2   = pad_to[skip2[3:0]];
    end3   = pad_to[skip3[3:0]];
    end1[4] = end1[4] | skip1[4];
    end2[4] = end2[4] | skip2[4] | jump1[4];
    end3[4] = end3[4] | skip3[4] | jump2[4] | jump1[4];
    empty1 = rest_empty[skip1[3:0]];
    empty2 = rest_empty[skip2[3:0]];
    empty3 = rest_empty[skip3[3:0]];
  end

  logic walk_empty;
  always_comb begin
    if (valid3) begin
      walk_to    = end3;
      walk_empty = empty3;
    end else if (valid2) begin
      walk_to    = end2;
      walk_empty = empty2;
    end else begin
      walk_to    = end1;
      walk_empty = empty1;
    end
    if (!valid1) walk_to = {1'b0, control.start};
  end

  // hunt: the first byte from the start that is a SYNC, undecided, or eight bytes on
  logic [DEPTH-1:0]   hunt_found;
  logic [DEPTH-1:0]   hunt_stop;
  logic [2*DEPTH-1:0] hunt_doubled;
  logic [2*DEPTH-1:0] hunt_grant;
  logic [4:0]         hunt_to;
  logic               hunt_hit;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hunt_found[i] = is_sync[i] & complete[i] & sync_ok[i];
      hunt_stop[i]  = (is_sync[i] & ~(complete[i] & ~sync_ok[i])) | (write_at[i] & ~full) |
                      start_at[(i + DEPTH - 8) % DEPTH];
    end
    hunt_doubled = {hunt_stop, hunt_stop};
    hunt_grant   = hunt_doubled & ~(hunt_doubled - {{DEPTH{1'b0}}, start_at});
    hunt_to      = {|hunt_grant[2*DEPTH-1:DEPTH], 4'd0};
    for (int i = 0; i < DEPTH; i++)
      if (hunt_grant[i] || hunt_grant[i + DEPTH]) hunt_to[3:0] = hunt_to[3:0] | 4'(i);
    hunt_hit     = |((hunt_grant[DEPTH-1:0] | hunt_grant[2*DEPTH-1:DEPTH]) & hunt_found);
  end

  // walk ended on a bad header
  logic walk_error;
  assign walk_error = (valid1 & error1) | (valid2 & error2) | (valid3 & error3);

  // Refill the ring from the FIFO head when the bytes left after this cycle leave room, counting
  // the first packet as free when it is taken. The test is made for every possible start, so that
  // the start pointer only selects its result.
  logic [2:0]       length1;
  logic [2:0]       length2;
  logic [4:0]       free_bytes;
  logic             count_ok;
  logic             fits_now;
  logic [DEPTH-1:0] fits_taken;
  logic             fits;

  always_comb begin
    length1    = size[refill_start];
    length2    = size[at1];
    free_bytes = 5'd16 - {full, control.write - refill_start};
    count_ok   = head_count != 4'd0 && head_count <= 4'd8;
    fits_now   = 5'(head_count) <= free_bytes;
    for (int i = 0; i < DEPTH; i++)
      fits_taken[i] = complete[i] & ~bad[i] & (5'(head_count) <= free_bytes + 5'(size[i]) + 5'd1);
    fits = count_ok & (fits_now | (walking & ~empty & fits_taken[refill_start]));
  end

  assign pop = head_valid && head_core == control.current && fits;

  // capture the ring from the start, so refills may reuse the bytes walked this cycle
  logic [3:0] start_index;
  assign start_index = control.start;

  // turn the ring in two four-way steps
  logic [DEPTH-1:0][8:0] turned_low;
  logic [DEPTH-1:0][8:0] turned;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      case (start_index[1:0])
        2'd0:    turned_low[j] = ring[j];
        2'd1:    turned_low[j] = ring[(j + 1) % DEPTH];
        2'd2:    turned_low[j] = ring[(j + 2) % DEPTH];
        default: turned_low[j] = ring[(j + 3) % DEPTH];
      endcase
    end
    for (int j = 0; j < DEPTH; j++) begin
      case (start_index[3:2])
        2'd0:    turned[j] = turned_low[j];
        2'd1:    turned[j] = turned_low[(j + 4) % DEPTH];
        2'd2:    turned[j] = turned_low[(j + 8) % DEPTH];
        default: turned[j] = turned_low[(j + 12) % DEPTH];
      endcase
    end
  end

  logic                  pick_close;
  logic [3:0]            pick_cause;
  logic [2:0]            pick_packets;
  logic [2:0]            pick_errors;
  logic [2:0]            pick_second;
  logic [3:0]            pick_third;
  logic [DEPTH-1:0][8:0] pick_byte;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick_close   <= 1'b0;
      pick_packets <= '0;
    end else begin
      pick_close   <= close_take;
      pick_packets <= {valid3, valid2, valid1};
    end
  end

  always_ff @(posedge clk) begin
    pick_cause  <= close_cause[control.current];
    pick_errors <= {error3, error2, error1};
    pick_second <= length1;
    pick_third  <= 4'(length1) + 4'(length2);
    pick_byte   <= turned;
  end

  // place the packets into fixed slots: the second header is 1..8 bytes on, the third 2..13
  logic [2:0][8:0] slot_header;
  group_t          group_next;

  function automatic logic [8:0] pick_second_byte(input logic [DEPTH-1:0][8:0] source, input int base,
                                                  input logic [2:0] index);
    logic [7:0][8:0] part;
    for (int i = 0; i < 8; i++) part[i] = source[(base + i) % DEPTH];
    return part[index];
  endfunction

  function automatic logic [8:0] pick_third_byte(input logic [DEPTH-1:0][8:0] source, input int base,
                                                 input logic [3:0] index);
    logic [8:0] value;
    value = '0;
    for (int i = 0; i < 12; i++)
      if (index == 4'(i)) value = source[(base + i) % DEPTH];
    return value;
  endfunction

  always_comb begin
    slot_header[0] = pick_byte[0];
    slot_header[1] = pick_second_byte(pick_byte, 1, pick_second);
    slot_header[2] = pick_third_byte(pick_byte, 2, pick_third);
    group_next.close   = pick_close;
    group_next.cause   = pick_cause;
    group_next.packets = pick_packets;
    for (int k = 0; k < 3; k++) begin
      header_t header;
      header = classify(slot_header[k]);
      group_next.kind[k] = pick_errors[k] ? PACKET_ERROR : header.kind;
      group_next.size[k] = header.size;
    end
    for (int m = 0; m < 7; m++) group_next.first[m] = pick_byte[m + 1];
    for (int m = 0; m < 4; m++) group_next.second[m] = pick_second_byte(pick_byte, m + 2, pick_second);
    for (int m = 0; m < 2; m++) group_next.third[m] = pick_third_byte(pick_byte, m + 3, pick_third);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) group <= '0;
    else     group <= group_next;
  end

  // Drained: the current core has nothing it could walk next cycle without new bytes. The walk
  // counts as drained when it stops at an incomplete packet, and the hunt only when it stands
  // still, which keeps the hunt's long carry out of the switch and costs a cycle after a hunt.
  logic drained_walk;
  logic drained_hunt;

  always_comb begin
    drained_walk = walking & (~valid1 | (valid1 & ~error1 & ~later[at1]) | (valid2 & ~error2 & ~later[at2]) |
                              (valid1 & walk_empty));
    drained_hunt = control.hunt & ~close_take & hunt_stop[control.start] & ~hunt_found[control.start];
    drained      = (drained_walk | drained_hunt) & ~(head_valid & head_core == control.current);
  end

  // Next core, chosen a cycle ahead with its context: a pending close first, then the first beat
  // of another core. A stage may go stale, and then the switch only finds nothing to walk. Every
  // control copy chooses from its own vote.
  typedef struct packed {
    logic       valid;
    logic [2:0] core;
  } target_t;

  function automatic target_t target_of(input logic [2:0] current, input logic [CORES-1:0] close_done,
                                        input logic [1:0] beats, input logic [1:0] fifo_read,
                                        input logic [2:0][2:0] beat_core, input logic [CORES-1:0] close_request);
    target_t    result;
    logic [2:0] first_core;
    logic [2:0] second_core;
    first_core   = beat_core[fifo_read];
    second_core  = beat_core[fifo_read == 2'd2 ? 2'd0 : fifo_read + 2'd1];
    result.valid = 1'b0;
    result.core  = first_core;
    for (int p = CORES - 1; p >= 0; p--) begin
      if (close_request[p] && !close_done[p] && 3'(p) != current) begin
        result.valid = 1'b1;
        result.core  = 3'(p);
      end
    end
    if (!result.valid) begin
      if (beats != 2'd0 && first_core != current) begin
        result.valid = 1'b1;
      end else if (beats >= 2'd2 && second_core != current) begin
        result.valid = 1'b1;
        result.core  = second_core;
      end
    end
    return result;
  endfunction

  target_t    target_copy [3];
  logic [2:0] target;

  always_comb
    for (int c = 0; c < 3; c++)
      target_copy[c] = target_of(control_voted[c].current, control_voted[c].close_done, control_voted[c].beats,
                                 control_voted[c].fifo_read, control_voted[c].beat_core, close_req);
  assign target = target_copy[0].core;

  assign switch_ready = control.staged & control.staged_core != control.current;
  assign switch_pop = head_valid & head_core == control.staged_core;

  // lanes of the bytes below the write pointer, held a cycle for the save
  logic [7:0][8:0] save_byte;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      save_byte[k] <= ((control.write - 4'd1 - 4'(k)) & 4'd8) == 4'd0 ? ring[k] : ring[k + 8];
  end

  // Carried bytes, start, count and hunt state of every core. The context of a core switched out
  // is written a cycle later, which keeps the walk out of the store's write port. A stage that reads
  // that core in the same cycle takes the held value instead.
  localparam int CONTEXT_BITS = 9;

  logic [7:0][8:0]                    carry_stored;
  logic [7:0][8:0]                    carry_read;
  logic [CONTEXT_BITS-1:0]            context_saved [3];
  logic [CONTEXT_BITS-1:0]            context_read [3];
  logic [CORES-1:0][CONTEXT_BITS-1:0] context_q [3];
  logic [CORES-1:0][CONTEXT_BITS-1:0] context_voted [3];
  logic [CORES-1:0][CONTEXT_BITS-1:0] context_next [3];

  shared_parser_store #(.WIDTH(72), .ENTRIES(CORES), .RESET(1'b0)) carry (
    .clk         (clk),
    .rst         (rst),
    .write       (control.save),
    .write_index (control.save_core),
    .write_value (save_byte),
    .read_index  (target),
    .read_value  (carry_stored)
  );

  assign carry_read = control.save && control.save_core == target ? save_byte : carry_stored;

  // Each copy keeps the context of every core and rewrites the switched-out core's entry from its
  // own vote.
  for (genvar c = 0; c < 3; c++) begin : gen_copy_context
    always_comb begin
      context_saved[c] = {control_voted[c].save_start, control_voted[c].save_count, control_voted[c].save_hunt};
      context_next[c]  = context_voted[c];
      if (control_voted[c].save) context_next[c][control_voted[c].save_core] = context_saved[c];
      context_read[c]  = control_voted[c].save && control_voted[c].save_core == target_copy[c].core
                         ? context_saved[c] : context_voted[c][target_copy[c].core];
    end

    tmr_reg #(.WIDTH(CORES * CONTEXT_BITS), .RESET_VALUE({CORES{9'b0000_0000_1}}), .REPORT_MISMATCH(c == 0)) copy (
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

  // carried bytes of the staged core with their marks; a byte failing parity keeps it
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      load_byte[l] <= carry_read[l];
      load_mark[l] <= mark_of(carry_read[l]);
    end
  end

  assign load_start = control.staged_start;
  assign load_count = control.staged_count;

  // close handshakes
  assign close_ack  = control.close_done;
  assign group_core = control.group_core;

  always_comb for (int c = 0; c < 3; c++) group_core_copy[c] = control_voted[c].group_core;

  // next control state, one copy per voter
  for (genvar c = 0; c < 3; c++) begin : gen_copy
    always_comb begin
      control_t   value;
      logic [4:0] write_end;
      logic [4:0] switch_end;
      logic       switch_here;
      logic       close_here;
      logic [4:0] start_here;
      logic       hunt_here;
      value = control_voted[c];

      // pick the next start from this copy's own vote, so that the last level before each copy is its own
      close_here = close_req[value.current] & ~value.close_done[value.current];
      if (close_here) begin
        start_here = {1'b0, value.start};
        hunt_here  = 1'b1;
      end else if (value.hunt) begin
        start_here = hunt_to;
        hunt_here  = ~hunt_hit;
      end else begin
        start_here = walk_to;
        hunt_here  = walk_error;
      end
      // each copy decides the switch from its own vote, so that no shared switch net reaches all three
      switch_here = drained & value.staged & value.staged_core != value.current;
      if (push) begin
        value.beat_count[value.fifo_write] = beat_count;
        value.beat_core[value.fifo_write]  = '0;
        for (int p = 0; p < CORES; p++)
          if (in_valid_tmr[p][c]) value.beat_core[value.fifo_write] = 3'(p);
        value.fifo_write = value.fifo_write == 2'd2 ? 2'd0 : value.fifo_write + 2'd1;
      end
      write_end  = 5'(value.write) + 5'(head_count);
      switch_end = 5'(value.staged_start) + 5'(value.staged_count) + (switch_pop ? 5'(head_count) : 5'd0);
      if (switch_here) begin
        value.current    = value.staged_core;
        value.start      = value.staged_start;
        value.start_lap  = 1'b0;
        value.write      = switch_end[3:0];
        value.write_lap  = switch_end[4];
        value.hunt       = value.staged_hunt;
      end else begin
        if (pop) begin
          value.write     = write_end[3:0];
          value.write_lap = value.write_lap ^ write_end[4];
        end
        value.start     = start_here[3:0];
        value.start_lap = value.start_lap ^ start_here[4];
        value.hunt      = hunt_here;
      end
      if (pop || (switch_here && switch_pop)) value.fifo_read = value.fifo_read == 2'd2 ? 2'd0 : value.fifo_read + 2'd1;
      value.beats = value.beats + 2'(push) - 2'(pop || (switch_here && switch_pop));
      for (int p = 0; p < CORES; p++) begin
        if (close_here && 3'(p) == control_voted[c].current) value.close_done[p] = 1'b1;
        else if (!close_req[p]) value.close_done[p] = 1'b0;
      end
      value.staged       = target_copy[c].valid;
      value.staged_core  = target_copy[c].core;
      value.staged_start = context_read[c][8:5];
      value.staged_count = context_read[c][4:1];
      value.staged_hunt  = context_read[c][0];
      value.save       = switch_here;
      value.save_core  = control_voted[c].current;
      value.save_start = start_here[3:0];
      value.save_count = control_voted[c].write - start_here[3:0];
      value.save_hunt  = hunt_here;
      value.pick_core  = control_voted[c].current;
      value.group_core = control_voted[c].pick_core;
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
