// Host protocol engine
module host_engine
  import eltanin_pkg::*;
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // addresses, taken between frames
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,

  // receive frame FIFO, each frame led by its length, one valid per copy
  input  logic [2:0]  rx_valid,
  input  logic [7:0]  rx_data,
  input  logic        rx_damaged,
  output logic        rx_pop,

  // transmit MAC
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,
  input  logic        tx_ready_next,

  // register bridge
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,

  // block read request, count 0 stops the read in progress
  output logic        block_start,
  output logic [24:0] block_offset,
  output logic [25:0] block_count,
  input  logic        block_busy,
  input  logic        block_cut,

  // readout FIFO read side, one read enable per copy
  output logic [2:0]  readout_read,
  input  logic [2:0]  readout_valid,
  input  logic [71:0] readout_word,
  input  logic [2:0]  readout_clear,

  // events and status
  output logic        event_arp_reply,
  output logic        event_request,
  output logic        event_replay,
  output logic        event_error_reply,
  output logic        event_ignored,
  output logic        event_block_datagram,
  output logic        sequence_held,
  output logic [31:0] last_sequence,
  output logic        block_running,
  output logic        vote_mismatch
);

  // store map: reply slot s at 64 s, block buffer at 128
  localparam logic [7:0] BUFFER_BASE = 8'd128;

  localparam int W = $bits(engine_t);

  // reset into IDLE, whose bit is the lowest of the state field at the top
  localparam logic [W-1:0] ENGINE_RESET = W'(1) << (W - 16);

  // ---------------------------------------------------------------- datapath registers

  // addresses in use
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [15:0] own_port;

  // parsed request
  logic [47:0] peer_mac;
  logic [47:0] peer_ip_port;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] ethertype;
  logic        to_own_mac;
  logic        to_broadcast;
  logic        arp_fields_ok;
  logic        ip_fields_ok;
  logic        damaged;
  logic [7:0]  checksum_high;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [31:0] request_seq;
  logic [7:0]  request_op;
  logic [15:0] request_len;
  logic [31:0] request_addr;
  logic [31:0] request_count;
  logic [31:0] write_data;
  logic [31:0] first_word;
  logic [7:0]  failed;

  // frame being sent
  logic [31:0]  reply_seq;
  logic [7:0]   reply_op;
  logic [7:0]   reply_status;
  logic [15:0]  reply_len;
  logic [31:0]  reply_addr;
  logic [11:0]  payload_length;
  logic [19:0]  header_sum;
  logic [15:0]  header_checksum;
  logic [63:0]  word_register;

  // reply slots and block buffer
  logic [71:0] store [256];
  logic [71:0] store_q;
  logic [65:0] store_decoded;

  logic [71:0] store_pipe;
  logic [7:0]  send_address;
  logic [11:0] last_pointer;
  logic [11:0] last_before;
  logic [11:0] byte_pointer;

  // readout word in flight from the FIFO, then written to the buffer
  logic        fill_valid;
  logic        fill_write;
  logic [71:0] fill_word;
  logic [7:0]  fill_address;
  logic        flag_value;
  logic [6:0]  flag_index;

  logic [10:0] frame_length;
  logic [11:0] frame_end;
  logic [12:0] frame_rest;
  logic        stored_block;
  logic        stored_error;

  // compares held for the copies
  logic [31:0] seq_distance;
  logic        distance_adjacent;
  logic        distance_older;
  logic        distance_same;
  logic        distance_ahead;
  logic        step_final;
  logic        at_last;

  // received byte a cycle after its pop, with its position
  logic        parse_valid;
  logic        parse_first;
  logic        parse_frame;
  logic [7:0]  parse_byte;
  logic        parse_damaged;

  // ---------------------------------------------------------------- triplicated control

  logic [2:0][W-1:0] q;
  logic [2:0]        mismatch;

  // actions of each copy; copy 0 drives the datapath
  logic [2:0]        copy_pop;
  logic [2:0]        copy_fetch;
  logic [2:0]        copy_parse;
  logic [2:0]        copy_access;
  logic [2:0]        copy_take_wdata;
  logic [2:0]        copy_store_write;
  logic [2:0]        copy_fill_clear;
  logic [2:0]        copy_block_start;
  logic [2:0]        copy_event_arp;
  logic [2:0]        copy_event_request;
  logic [2:0]        copy_event_replay;
  logic [2:0]        copy_event_error;
  logic [2:0]        copy_event_ignored;
  logic [2:0]        copy_event_block;

  // peer holds the block read's requester, flip-flop of the datapath
  logic        requester_in_peer;

  // bridge results, registered
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bridge_done  <= 1'b0;
      bridge_error <= 1'b0;
      bridge_rdata <= '0;
    end else begin
      bridge_done  <= access_done;
      bridge_error <= access_error;
      bridge_rdata <= access_rdata;
    end
  end

  // checks on the parsed request, registered for the copies
  logic        arp_ok_q;
  logic        request_ok_q;
  logic        block_count_q;
  logic [2:0]  op_status_q;
  logic [7:0]  op_words_last;
  logic        op_failed;
  logic        op_block_ok;
  logic [24:0] block_load_offset;
  logic [25:0] block_load_count;
  logic        op_write;
  logic        op_block;
  logic        op_status_read;

  // An error that stops a request (any but a STATUS read's), registered
  // beside bridge_error. The op stands still while an access runs.
  logic        bridge_stop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) bridge_stop <= 1'b0;
    else     bridge_stop <= access_error && !op_status_read;
  end

  // Each copy decides from its vote, from registered inputs and from
  // compares that are held a cycle ahead, either in the copy (bytes left,
  // words to fetch, the fill timer) or in the datapath (sequence distance,
  // last register step, last byte), where their inputs stand still for at
  // least a cycle before a copy reads them.
  for (genvar k = 0; k < 3; k++) begin : gen_copy
    engine_t     cur;
    engine_t     nxt;
    engine_t     settled;
    logic [8:0]  if_fetch;
    logic [8:0]  if_not;
    logic [8:0]  picked;
    logic        reading;
    logic [5:0]  index_count;
    logic [12:0] left_less;
    logic [7:0]  step_more;
    logic [11:0] timer_more;
    logic [8:0]  fetch_remaining;
    logic [8:0]  fill_words;
    logic [24:0] offset_sum;
    logic [25:0] remaining_less;

    tmr_reg #(.WIDTH(W), .RESET_VALUE(ENGINE_RESET), .REPORT_MISMATCH(k == 0)) copy (
      .clk(clk), .rst(rst),
      .copy_a(q[(k + 1) % 3]), .copy_b(q[(k + 2) % 3]),
      .load(1'b1), .next(settled), .q(q[k]), .voted(cur), .mismatch(mismatch[k]));

    // counts, each a carry chain from the vote into the decisions
    // The words to fetch are kept less two and take each fetch a cycle late,
    // from the copy's own record of it. The block read moves by advance,
    // which is zero unless it advances.
    assign index_count     = cur.index + 1'b1;
    assign left_less       = cur.left - 1'b1;
    assign step_more       = cur.step + 1'b1;
    assign timer_more      = cur.fill_timer + 1'b1;
    assign fetch_remaining = cur.to_fetch - 9'(cur.fetched);
    assign fill_words      = cur.remaining_large ? 9'(BLOCK_WORDS - 2) : {2'b00, cur.block_remaining[6:0]} - 9'd2;
    assign offset_sum      = cur.block_offset + 25'(cur.advance);
    assign remaining_less  = cur.block_remaining - 26'(cur.advance);

    // Synthesis maps a module only as shallow as its slowest path needs, so
    // the decisions are kept in an instance of their own, apart from the
    // carry chains and the datapath, to be mapped in three or four LUT
    // levels.
    host_engine_decide decide (
      .cur                  (cur),
      .index_count          (index_count),
      .left_less            (left_less),
      .step_more            (step_more),
      .timer_more           (timer_more),
      .fetch_remaining      (fetch_remaining),
      .fill_words           (fill_words),
      .offset_sum           (offset_sum),
      .remaining_less       (remaining_less),
      .rx_valid             (rx_valid[k]),
      .readout_clear        (readout_clear[k]),
      .block_busy           (block_busy),
      .block_cut            (block_cut),
      .requester_in_peer    (requester_in_peer),
      .frame_rest           (frame_rest),
      .arp_ok               (arp_ok_q),
      .request_ok           (request_ok_q),
      .block_count          (block_count_q),
      .op_failed            (op_failed),
      .op_block_ok          (op_block_ok),
      .op_write             (op_write),
      .op_status            (op_status_q),
      .request_seq          (request_seq),
      .distance_adjacent    (distance_adjacent),
      .distance_older       (distance_older),
      .distance_same        (distance_same),
      .distance_ahead       (distance_ahead),
      .bridge_done          (bridge_done),
      .bridge_stop          (bridge_stop),
      .step_final           (step_final),
      .stored_block         (stored_block),
      .stored_error         (stored_error),
      .load_offset          (block_load_offset),
      .load_count           (block_load_count),
      .tx_ready             (tx_ready),
      .at_last              (at_last),
      .fill_write           (fill_write),
      .nxt                  (nxt),
      .parse                (copy_parse[k]),
      .access               (copy_access[k]),
      .take_wdata           (copy_take_wdata[k]),
      .store_write          (copy_store_write[k]),
      .fill_clear           (copy_fill_clear[k]),
      .block_start          (copy_block_start[k]),
      .event_arp            (copy_event_arp[k]),
      .event_request        (copy_event_request[k]),
      .event_replay         (copy_event_replay[k]),
      .event_error          (copy_event_error[k]),
      .event_ignored        (copy_event_ignored[k]),
      .event_block          (copy_event_block[k])
    );

    // The readout FIFO's valid comes late from the FIFO's vote. The fields
    // that a fetch changes are therefore worked out with and without a
    // fetch, in an instance of their own that needs fewer levels than the
    // decisions, and the fetch picks one in a LUT of its own ahead of each
    // flip-flop.
    host_engine_fetch fetch_fields (
      .idle              (cur.state[S_IDLE]),
      .fill              (cur.state[S_FILL]),
      .frame_waiting     (cur.frame_waiting),
      .skipped           (cur.skipped),
      .fill_ready        (cur.fill_ready),
      .flight_clear      (cur.flight_clear),
      .more              (cur.more),
      .none              (cur.none),
      .fill_stop         (cur.fill_stop),
      .leave_due         (cur.leave_due),
      .in_flight         (cur.in_flight),
      .block_active      (cur.block_active),
      .executing         (cur.executing),
      .block_stop        (cur.block_stop),
      .block_load        (cur.block_load),
      .to_fetch_sign     (cur.to_fetch[8]),
      .fetched           (cur.fetched),
      .to_fetch_zero     (cur.to_fetch_zero),
      .rx_valid          (rx_valid[k]),
      .block_busy        (block_busy),
      .requester_in_peer (requester_in_peer),
      .fill_valid        (fill_valid),
      .fill_write        (fill_write),
      .if_fetch          (if_fetch),
      .if_not            (if_not)
    );

    host_fetch_select #(.WIDTH(9)) fetch_select (
      .fetching(cur.fetching), .valid(readout_valid[k]), .if_fetch(if_fetch), .if_not(if_not), .picked(picked));

    always_comb begin
      settled = nxt;
      {settled.more, settled.none, settled.in_flight, settled.fetched, settled.flight_clear,
       settled.leave_due, settled.fetching} = picked[8:1];
    end

    // Each FIFO copy takes its read enable from a flip-flop of this copy
    // that drives nothing else, so that it is placed at the FIFO. The copies
    // count their fetches from the voted record in fetching. An upset in the
    // enable steps one FIFO copy alone, which that FIFO's vote corrects.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) reading <= 1'b0;
      else     reading <= picked[0];
    end

    assign readout_read[k] = reading;
    assign copy_fetch[k]   = cur.fetching && readout_valid[k];
    assign copy_pop[k]     = cur.popping;
  end

  // The datapath reads its own vote of the fields it uses, so the copies'
  // voters drive only their next-state logic.
  typedef struct packed {
    logic [15:0] state;
    logic [5:0]  index;
    logic [7:0]  step;
    logic [2:0]  part;
    logic [1:0]  verdict;
    logic [2:0]  status;
    logic        slot;
    logic [1:0]  send_kind;
    logic [31:0] last;
    logic        held;
    logic        block_active;
    logic        block_previous;
    logic        block_load;
    logic [24:0] block_offset;
    logic [25:0] block_remaining;
  } datapath_t;

  localparam int DW = $bits(datapath_t);

  logic [2:0][DW-1:0] datapath_copy;
  datapath_t          control;

  for (genvar k = 0; k < 3; k++) begin : gen_datapath_fields
    /* verilator lint_off UNUSEDSIGNAL */
    engine_t stored;
    /* verilator lint_on UNUSEDSIGNAL */

    assign stored           = q[k];
    assign datapath_copy[k] = {stored.state, stored.index, stored.step, stored.part, stored.verdict,
                               stored.status, stored.slot, stored.send_kind, stored.last, stored.held,
                               stored.block_active, stored.block_previous, stored.block_load,
                               stored.block_offset, stored.block_remaining};
  end

  tmr_vote #(.WIDTH(DW)) datapath_vote (
    .a(datapath_copy[0]), .b(datapath_copy[1]), .c(datapath_copy[2]), .voted(control));

  // The reply store and the frame's header and lengths follow the control a
  // cycle behind, from a register of the vote.
  /* verilator lint_off UNUSEDSIGNAL */
  datapath_t lagged;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    lagged <= control;
  end

  // The state is one hot, so the datapath's steps are its voted state bits,
  // at most with the part alongside.
  logic       at_idle;
  logic       at_decide;
  logic       at_store;
  logic       at_send;
  logic       at_prepare_first;
  logic       at_load_header;
  logic       at_load_address;
  logic       at_direct;
  logic       at_block_header;

  // Every step the datapath acts on is decoded from the vote and
  // registered, so its enables and selects leave flip-flops. The LOAD steps
  // are decoded a part early to stay in line with the store's reads.
  logic block_empty;

  assign at_decide = lagged.state[S_DECIDE];
  assign at_store  = lagged.state[S_STORE];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      at_idle          <= 1'b1;
      at_send          <= 1'b0;
      at_prepare_first <= 1'b0;
      at_block_header  <= 1'b0;
      at_load_header   <= 1'b0;
      at_load_address  <= 1'b0;
      at_direct        <= 1'b0;
    end else begin
      at_idle          <= control.state[S_IDLE];
      at_send          <= control.state[S_SEND];
      at_prepare_first <= control.state[S_PREPARE] && control.part == 3'd0;
      at_block_header  <= control.state[S_PREPARE] && control.part == 3'd0 && control.send_kind == SEND_BLOCK;
      at_load_header   <= control.state[S_LOAD] && control.part == 3'd4;
      at_load_address  <= control.state[S_LOAD] && control.part == 3'd5;
      at_direct        <= control.state[S_DECIDE] && control.verdict == VERDICT_REFUSE;
    end
  end

  always_ff @(posedge clk) begin
    block_empty <= control.step == 8'd0;
  end

  // PREPARE always runs its seven cycles, so its later steps follow its
  // first through a shift register
  logic [6:1] prepare_line;
  logic       at_prepare_second;
  logic       at_prepare_clear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) prepare_line <= '0;
    else     prepare_line <= {prepare_line[5:1], at_prepare_first};
  end

  assign at_prepare_second = prepare_line[1];

  // Bytes are taken in the last cycles of PREPARE and whenever the MAC takes
  // one. The MAC is ready only in its DATA state, which lies within SEND.
  // The byte enable and the clear drive the whole send datapath, so both
  // are registered from their next values, with a check in simulation.
  logic load_byte;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load_byte        <= 1'b0;
      at_prepare_clear <= 1'b0;
    end else begin
      load_byte        <= |prepare_line[5:2] || tx_ready_next;
      at_prepare_clear <= at_prepare_first || prepare_line[1];
    end
  end

`ifndef SYNTHESIS
  // Arm the checks from a flip-flop of their own, so that the reset stays an
  // asynchronous input only.
  logic checks_armed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) checks_armed <= 1'b0;
    else     checks_armed <= 1'b1;
  end

  // The fields a fetch changes, from the plain next-state rules of copy 0,
  // to check the late select against.
  logic       check_fetch;
  logic       check_more;
  logic       check_none;
  logic [1:0] check_in_flight;
  logic       check_fetched;
  logic       check_clear;
  logic       check_leave;
  logic       check_reading;

  always_comb begin
    check_fetch     = gen_copy[0].cur.fetching && readout_valid[0];
    check_more      = gen_copy[0].cur.more;
    check_none      = gen_copy[0].cur.none;
    check_in_flight = gen_copy[0].cur.in_flight;
    check_fetched   = 1'b0;
    check_reading   = 1'b0;
    if (gen_copy[0].cur.state[S_IDLE]) begin
      check_in_flight = 2'd0;
      if (gen_copy[0].decide.idle_fill) begin
        check_more    = 1'b1;
        check_none    = 1'b1;
        check_reading = !gen_copy[0].nxt.frame_waiting;
      end
    end
    if (gen_copy[0].cur.state[S_FILL]) begin
      check_in_flight = gen_copy[0].cur.in_flight + 2'(check_fetch) - 2'(fill_write);
      check_fetched   = check_fetch;
      if (check_fetch) begin
        check_more = !gen_copy[0].fetch_remaining[8];
        check_none = 1'b0;
      end
      check_reading = gen_copy[0].decide.fill_stay && check_more
                   && !(check_none && (gen_copy[0].nxt.frame_waiting || !gen_copy[0].cur.block_active));
    end
    check_clear = !check_fetch && !fill_valid
               && (gen_copy[0].cur.state[S_IDLE]
                   || gen_copy[0].cur.in_flight == (gen_copy[0].cur.state[S_FILL] ? {1'b0, fill_write} : 2'd0));
    check_leave = check_none && (gen_copy[0].nxt.frame_waiting || !gen_copy[0].nxt.block_active);
  end

  // The block read moves by the step of the cycle before, which PREPARE
  // leaves as it is.
  logic check_advance;

  always_ff @(posedge clk) begin
    check_advance <= gen_copy[0].cur.state[S_PREPARE] && gen_copy[0].cur.part == 3'd0
                  && gen_copy[0].cur.send_kind == SEND_BLOCK;
  end

  always @(posedge clk) begin
    if (checks_armed && control.state[S_FILL]
        && gen_copy[0].cur.flight_clear != (gen_copy[0].cur.in_flight == 2'd0 && !fill_valid && !fill_write))
      $fatal(1, "host_engine: flight_clear out of step with the fill pipeline");
    if (checks_armed && load_byte != (|prepare_line[6:3] || tx_ready))
      $fatal(1, "host_engine: byte enable out of step with PREPARE and the MAC");
    if (checks_armed && at_prepare_clear != |prepare_line[2:1])
      $fatal(1, "host_engine: send clear out of step with PREPARE");
    if (checks_armed && prepare_line[2] && load_byte)
      $fatal(1, "host_engine: byte taken in the second clear cycle");
    if (checks_armed && {gen_copy[0].settled.more, gen_copy[0].settled.none, gen_copy[0].settled.in_flight,
                         gen_copy[0].settled.fetched, gen_copy[0].settled.flight_clear, gen_copy[0].settled.leave_due,
                         gen_copy[0].settled.fetching, gen_copy[0].picked[0]}
                     != {check_more, check_none, check_in_flight, check_fetched, check_clear, check_leave,
                         check_reading, check_reading})
      $fatal(1, "host_engine: fields picked by the fetch differ from the next state");
    if (checks_armed && gen_copy[0].fetch_fields.last_fetch != gen_copy[0].fetch_remaining[8])
      $fatal(1, "host_engine: last fetch flag differs from the count's sign");
    if (checks_armed && (gen_copy[0].cur.to_fetch_zero != (gen_copy[0].cur.to_fetch == 9'd0)
                         || gen_copy[0].cur.to_fetch_one != (gen_copy[0].cur.to_fetch == 9'd1)))
      $fatal(1, "host_engine: words to fetch out of step with their compares");
    if (checks_armed && gen_copy[0].cur.advance != (check_advance ? gen_copy[0].cur.step : 8'd0))
      $fatal(1, "host_engine: block read advance differs from the step");
    if (checks_armed && gen_copy[0].nxt.start_due != (gen_copy[0].nxt.state[S_IDLE] && !gen_copy[0].nxt.frame_waiting
                                                     && gen_copy[0].nxt.block_pending && !block_busy && !readout_clear[0]))
      $fatal(1, "host_engine: block request start out of step with the next state");
    if (checks_armed && block_start && (block_busy || readout_clear[0] || !control.state[S_IDLE]))
      $fatal(1, "host_engine: block request started while busy, cleared or out of IDLE");
  end
`endif

  // ---------------------------------------------------------------- datapath

  // addresses in use change only between frames
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      own_mac  <= '0;
      own_ip   <= '0;
      own_port <= '0;
    end else if (at_idle) begin
      own_mac  <= mac_address;
      own_ip   <= ip_address;
      own_port <= udp_port;
    end
  end

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // The pop reaches the FIFO through a register, and the byte arrives three
  // cycles after the pop was decided. Each pop's index is carried alongside
  // until then, and decoded into the parse steps as the byte is registered.
  logic             parse_second;
  logic             wdata_take;
  logic [2:0]       pop_line_valid;
  logic [3:0]       wdata_line;
  logic [2:0][5:0]  pop_line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pop_line_valid <= '0;
      wdata_line     <= '0;
    end else begin
      pop_line_valid <= {pop_line_valid[1:0], copy_parse[0]};
      wdata_line     <= {wdata_line[2:0], copy_take_wdata[0]};
    end
  end

  assign wdata_take = wdata_line[3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) parse_valid <= 1'b0;
    else     parse_valid <= pop_line_valid[2];
  end

  always_ff @(posedge clk) begin
    pop_line <= {pop_line[1:0], control.index};
  end

  function automatic logic in_field(input logic [5:0] index, input int first, input int count);
    return int'(index) >= F + first && int'(index) < F + first + count;
  endfunction

  // parse steps of the byte, by frame position (index less F)
  logic       check_mac;
  logic       check_arp;
  logic       check_ip;
  logic       check_flags;
  logic       take_peer_mac;
  logic       take_ethertype;
  logic       take_ip_length;
  logic       take_peer_ip;
  logic       take_peer_ip_arp;
  logic       take_peer_port;
  logic       take_udp_length;
  logic       take_sum_high;
  logic       take_sum_low;
  logic       take_seq;
  logic       take_op;
  logic       take_len;
  logic       take_addr;
  logic       take_count;
  logic [7:0] expect_arp;
  logic [7:0] expect_ip;

  // The bytes the checks expect are the own addresses and fixed header
  // fields. They are picked over two registered steps: which address byte
  // or which fixed value from the index, then the byte itself. The own
  // addresses change only in IDLE, so the second step reads the same ones.
  // Address byte n counts from the top of {own_mac, own_ip, own_port}.
  logic [95:0] own_address;
  logic [11:0] ip_pick;
  logic [7:0]  ip_fixed;
  logic [3:0]  arp_pick;
  logic [7:0]  arp_fixed;

  assign own_address = {own_mac, own_ip, own_port};

  // where address byte n is in a request: MAC at 0, IP address at 30, port at 36
  function automatic int address_position(input int n);
    return n < 6 ? n : (n < 10 ? n + 24 : n + 26);
  endfunction

  function automatic logic [7:0] fixed_ip(input logic [5:0] index);
    logic [7:0] value;
    case (index)
      6'(F + 14): value = 8'h45;
      6'(F + 23): value = 8'h11;
      default:    value = 8'h00;
    endcase
    return value;
  endfunction

  // ARP request for the own address: Ethernet, IPv4, 6 and 4, request
  function automatic logic [7:0] fixed_arp(input logic [5:0] index);
    logic [7:0] value;
    case (index)
      6'(F + 15), 6'(F + 21): value = 8'h01;
      6'(F + 16):             value = 8'h08;
      6'(F + 18):             value = 8'h06;
      6'(F + 19):             value = 8'h04;
      default:                value = 8'h00;
    endcase
    return value;
  endfunction

  always_ff @(posedge clk) begin
    for (int n = 0; n < 12; n++) ip_pick[n] <= pop_line[1] == 6'(F + address_position(n));
    for (int n = 0; n < 4; n++) arp_pick[n] <= pop_line[1] == 6'(F + 38 + n);
    ip_fixed  <= fixed_ip(pop_line[1]);
    arp_fixed <= fixed_arp(pop_line[1]);
  end

  // pick the bytes; the ARP target address is the own IP address, bytes 6 to 9
  logic [7:0] ip_picked;
  logic [7:0] arp_picked;

  always_comb begin
    ip_picked  = ip_fixed;
    arp_picked = arp_fixed;
    for (int n = 0; n < 12; n++) ip_picked = ip_picked | ({8{ip_pick[n]}} & own_address[95 - 8 * n -: 8]);
    for (int n = 0; n < 4; n++) arp_picked = arp_picked | ({8{arp_pick[n]}} & own_address[47 - 8 * n -: 8]);
  end

  always_ff @(posedge clk) begin
    expect_ip  <= ip_picked;
    expect_arp <= arp_picked;
  end

  always_ff @(posedge clk) begin
    parse_first      <= pop_line[2] == 6'd0;
    parse_second     <= pop_line[2] == 6'd1;
    parse_frame      <= pop_line[2] >= 6'(F);
    check_mac        <= in_field(pop_line[2], 0, 6);
    check_arp        <= in_field(pop_line[2], 14, 8) || in_field(pop_line[2], 38, 4);
    check_ip         <= in_field(pop_line[2], 14, 1) || in_field(pop_line[2], 21, 1) || in_field(pop_line[2], 23, 1)
                     || in_field(pop_line[2], 30, 4) || in_field(pop_line[2], 36, 2);
    check_flags      <= in_field(pop_line[2], 20, 1);
    take_peer_mac    <= in_field(pop_line[2], 6, 6);
    take_ethertype   <= in_field(pop_line[2], 12, 2);
    take_ip_length   <= in_field(pop_line[2], 16, 2);
    take_peer_ip     <= in_field(pop_line[2], 26, 4);
    take_peer_ip_arp <= in_field(pop_line[2], 28, 4);
    take_peer_port   <= in_field(pop_line[2], 34, 2);
    take_udp_length  <= in_field(pop_line[2], 38, 2);
    take_sum_high    <= in_field(pop_line[2], 14, 20) && !pop_line[2][0];
    take_sum_low     <= in_field(pop_line[2], 14, 20) && pop_line[2][0];
    take_seq         <= in_field(pop_line[2], 42, 4);
    take_op          <= in_field(pop_line[2], 46, 1);
    take_len         <= in_field(pop_line[2], 48, 2);
    take_addr        <= in_field(pop_line[2], 50, 4);
    take_count       <= in_field(pop_line[2], 54, 4);
    parse_byte       <= rx_data;
    parse_damaged    <= rx_damaged;
  end

  // frame length from the two bytes ahead of the frame
  always_ff @(posedge clk) begin
    if (parse_valid && parse_first)  frame_length[10:8] <= parse_byte[2:0];
    if (parse_valid && parse_second) frame_length[7:0]  <= parse_byte;
    frame_end <= {1'b0, frame_length} + 12'(F);
  end

  // bytes left after the F + 54 popped before SETTLE, less two
  always_ff @(posedge clk) begin
    frame_rest <= {2'b00, frame_length} - 13'd56;
  end

  // parse the received bytes
  logic [7:0]  b;
  logic [19:0] checksum_sum;
  logic        ethertype_arp;
  logic        ethertype_ipv4;

  assign b = parse_byte;

  // The byte compares are registered and clear their checks a cycle later.
  // The last checked byte (41) comes long before the request's last, and the
  // first byte's reset wins over a compare left from the frame before.
  logic mac_mismatch;
  logic broadcast_mismatch;
  logic arp_mismatch;
  logic ip_mismatch;

  always_ff @(posedge clk) begin
    mac_mismatch       <= parse_valid && check_mac && b != expect_ip;
    broadcast_mismatch <= parse_valid && check_mac && b != 8'hff;
    arp_mismatch       <= parse_valid && check_arp && b != expect_arp;
    // IPv4 without options or fragments
    ip_mismatch        <= parse_valid && ((check_ip && b != expect_ip) || (check_flags && (b[7] || b[5:0] != 6'd0)));
  end

  always_ff @(posedge clk) begin
    if (mac_mismatch)       to_own_mac    <= 1'b0;
    if (broadcast_mismatch) to_broadcast  <= 1'b0;
    if (arp_mismatch)       arp_fields_ok <= 1'b0;
    if (ip_mismatch)        ip_fields_ok  <= 1'b0;

    if (parse_valid) begin
      if (parse_first) begin
        to_own_mac    <= 1'b1;
        to_broadcast  <= 1'b1;
        arp_fields_ok <= 1'b1;
        ip_fields_ok  <= 1'b1;
        damaged       <= 1'b0;
        checksum_sum  <= '0;
      end
      if (parse_damaged && parse_frame) damaged <= 1'b1;

      if (take_ethertype) ethertype <= {ethertype[7:0], b};
      if (take_ip_length) ip_length <= {ip_length[7:0], b};
      if (take_udp_length) udp_length <= {udp_length[7:0], b};

      // The IP header's words are added without their carries, which are
      // folded in after the header.
      if (take_sum_high) checksum_high <= b;
      if (take_sum_low)  checksum_sum  <= checksum_sum + {4'd0, checksum_high, b};

      // request header and the block count
      if (take_seq) request_seq <= {request_seq[23:0], b};
      if (take_op) request_op <= b;
      if (take_len) request_len <= {request_len[7:0], b};
      if (take_addr) request_addr <= {request_addr[23:0], b};
      if (take_count) request_count <= {request_count[23:0], b};
    end
  end

  // Keep the requester of the block read beside the peer address. Both are
  // shifted a byte at a time, the peer's IP address and port as one
  // register. While peer holds the requester, the parse moves it into
  // requester byte by byte as the frame's address comes in. In IDLE the two
  // registers exchange their bytes, and no block datagram is prepared until
  // peer holds the requester again. A frame's first address byte is its
  // seventh, so a frame received right after IDLE is parsed only once the
  // six cycles of the exchange are over.
  logic [47:0] requester_mac;
  logic [47:0] requester_ip_port;
  logic [5:0]  exchange_line;
  logic        exchanging;
  logic        take_mac_byte;
  logic        take_ip_port_byte;

  // an ARP sender's IP address is at 28
  assign take_mac_byte     = parse_valid && take_peer_mac;
  assign take_ip_port_byte = parse_valid && ((ethertype_arp ? take_peer_ip_arp : take_peer_ip) || take_peer_port);
  assign peer_ip           = peer_ip_port[47:16];
  assign peer_port         = peer_ip_port[15:0];

  // The four shifts and the exchange are decided a cycle ahead, from the
  // parse's index line and the next exchange step, so their enables and the
  // byte selects leave flip-flops. The ethertype compare is the one the
  // parse holds, a cycle older, which is the same for every address byte
  // because the ethertype comes twelve bytes before them. The checks below
  // compare the shifts with the byte takes they stand for.
  logic exchange_start;
  logic exchange_next;
  logic mac_byte_next;
  logic ip_port_byte_next;
  logic in_peer_next;
  logic shift_peer_mac;
  logic shift_peer_ip_port;
  logic shift_requester_mac;
  logic shift_requester_ip_port;

  assign exchange_start    = at_idle && !requester_in_peer && !exchanging;
  assign exchange_next     = exchange_start || |exchange_line[4:0];
  assign mac_byte_next     = pop_line_valid[2] && in_field(pop_line[2], 6, 6);
  assign ip_port_byte_next = pop_line_valid[2] && ((ethertype_arp ? in_field(pop_line[2], 28, 4)
                                                                   : in_field(pop_line[2], 26, 4))
                                                   || in_field(pop_line[2], 34, 2));

  // The parse has taken every address byte by SETTLE. A block read started
  // from the frame finds its requester in peer.
  always_comb begin
    in_peer_next = requester_in_peer;
    if (exchange_line[5] || control.block_load) in_peer_next = 1'b1;
    else if (control.state[S_SETTLE])            in_peer_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      exchange_line           <= '0;
      exchanging              <= 1'b0;
      requester_in_peer       <= 1'b1;
      shift_peer_mac          <= 1'b0;
      shift_peer_ip_port      <= 1'b0;
      shift_requester_mac     <= 1'b0;
      shift_requester_ip_port <= 1'b0;
    end else begin
      exchange_line           <= {exchange_line[4:0], exchange_start};
      exchanging              <= exchange_next;
      requester_in_peer       <= in_peer_next;
      shift_peer_mac          <= mac_byte_next || exchange_next;
      shift_peer_ip_port      <= ip_port_byte_next || exchange_next;
      shift_requester_mac     <= (mac_byte_next && in_peer_next) || exchange_next;
      shift_requester_ip_port <= (ip_port_byte_next && in_peer_next) || exchange_next;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_peer_mac)          peer_mac <= {peer_mac[39:0], exchanging ? requester_mac[47:40] : b};
    if (shift_peer_ip_port)      peer_ip_port <= {peer_ip_port[39:0], exchanging ? requester_ip_port[47:40] : b};
    if (shift_requester_mac)     requester_mac <= {requester_mac[39:0], peer_mac[47:40]};
    if (shift_requester_ip_port) requester_ip_port <= {requester_ip_port[39:0], peer_ip_port[47:40]};
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (checks_armed && (exchanging != |exchange_line
                         || shift_peer_mac != (take_mac_byte || exchanging)
                         || shift_peer_ip_port != (take_ip_port_byte || exchanging)
                         || shift_requester_mac != ((take_mac_byte && requester_in_peer) || exchanging)
                         || shift_requester_ip_port != ((take_ip_port_byte && requester_in_peer) || exchanging)))
      $fatal(1, "host_engine: registered address shifts out of step with the parse and the exchange");
    if (checks_armed && exchanging && (take_mac_byte || take_ip_port_byte))
      $fatal(1, "host_engine: address byte parsed during the requester exchange");
    if (checks_armed && exchanging && (control.state[S_PREPARE] || control.state[S_SEND]))
      $fatal(1, "host_engine: requester exchange while a frame is prepared or sent");
    if (checks_armed && control.state[S_PREPARE] && control.send_kind == SEND_BLOCK && !requester_in_peer)
      $fatal(1, "host_engine: block datagram prepared without its requester in peer");
  end
`endif

  // The checks run over three registered steps: the fields' sums and
  // compares, then each check, then what the copies read. Each result is
  // ready at least a cycle before CHECK and two before DECIDE.
  logic [16:0] checksum_fold;
  logic [15:0] checksum_total;
  logic        checksum_ok;
  logic [15:0] payload_bytes;
  logic [15:0] write_payload;
  logic [15:0] udp_expected;
  logic [11:0] ip_end;
  logic        ip_length_ok;
  logic        length_zero;
  logic        length_bad;
  logic        payload_twelve;
  logic        address_high;
  logic [16:0] register_end;
  logic [32:0] block_end;
  logic        block_start_bad;
  logic        count_bad;
  logic        op_read;
  logic        op_known;

  always_ff @(posedge clk) begin
    checksum_fold   <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
    checksum_total  <= checksum_fold[15:0] + {15'd0, checksum_fold[16]};
    checksum_ok     <= checksum_total == 16'hffff;
    ethertype_arp   <= ethertype == ETHERTYPE_ARP;
    ethertype_ipv4  <= ethertype == ETHERTYPE_IPV4;
    payload_bytes   <= udp_length - 16'd8;
    write_payload   <= 16'd12 + {request_len[13:0], 2'b00};
    udp_expected    <= ip_length - 16'd20;
    ip_end          <= 12'(F + 14) + {1'b0, ip_length[10:0]};
    ip_length_ok    <= ip_length >= 16'd40 && ip_length < 16'd2048;
    length_zero     <= request_len == 16'd0;
    length_bad      <= request_len == 16'd0 || request_len > 16'(REGISTER_WORDS);
    payload_twelve  <= udp_length == 16'd20;
    address_high    <= request_addr[31:16] != 16'd0;
    register_end    <= {1'b0, request_addr[15:0]} + {1'b0, request_len};
    block_end       <= {1'b0, request_addr} + {1'b0, request_count};
    block_start_bad <= request_addr >= 32'(SDRAM_WORDS);
    count_bad       <= request_count == 32'd0 || request_count > 32'(SDRAM_WORDS);
    op_read         <= request_op == OP_READ_REG;
    op_write        <= request_op == OP_WRITE_REG;
    op_block        <= request_op == OP_READ_BLOCK;
    op_status_read  <= request_op == OP_STATUS;
  end

  assign op_known = op_read || op_write || op_block || op_status_read;

  // A request needs an IPv4 header without options, the own addresses, a
  // good header checksum and a UDP length that matches the IP length.
  logic request_fields_ok;
  logic arp_request;
  logic payload_short;
  logic payload_block;
  logic register_length_bad;
  logic register_address_bad;
  logic block_length_bad;
  logic block_address_bad;
  logic status_length_bad;

  always_ff @(posedge clk) begin
    request_fields_ok    <= ethertype_ipv4 && to_own_mac && ip_fields_ok && !damaged && checksum_ok
                            && ip_length_ok && udp_length == udp_expected && ip_end <= frame_end;
    arp_request          <= ethertype_arp && (to_own_mac || to_broadcast) && arp_fields_ok && !damaged;
    payload_short        <= payload_bytes < 16'd12;
    payload_block        <= payload_bytes >= 16'd16;
    register_length_bad  <= length_bad || (op_write ? payload_bytes != write_payload : !payload_twelve);
    register_address_bad <= address_high || register_end > 17'h10000;
    block_length_bad     <= !length_zero || payload_bytes != 16'd16 || count_bad;
    // the end is judged only when the datagram carries the count
    block_address_bad    <= block_start_bad || (block_end > 33'(SDRAM_WORDS) && payload_bytes >= 16'd16);
    status_length_bad    <= !length_zero || !payload_twelve;
  end

  // Status and register count of an executed request. The op flags are
  // compares with different codes, so at most one is set, and each fault is
  // a plain sum over them instead of a select by op.
  logic       address_fault;
  logic       length_fault;
  logic [2:0] op_status;
  logic [7:0] op_words;

  always_comb begin
    address_fault = ((op_read || op_write) && register_address_bad) || (op_block && block_address_bad);
    length_fault  = ((op_read || op_write) && register_length_bad) || (op_block && block_length_bad)
                 || (op_status_read && status_length_bad);
    if (!op_known)          op_status = STATUS_BAD_OP[2:0];
    else if (address_fault) op_status = STATUS_BAD_ADDRESS[2:0];
    else if (length_fault)  op_status = STATUS_BAD_LENGTH[2:0];
    else                    op_status = STATUS_OK[2:0];
    if (op_read || op_write) op_words = request_len[7:0];
    else if (op_status_read) op_words = 8'd8;
    else                     op_words = 8'd0;
  end

  always_ff @(posedge clk) begin
    arp_ok_q      <= arp_request;
    request_ok_q  <= request_fields_ok && !payload_short;
    block_count_q <= op_block && payload_block;
    op_status_q   <= op_status;
    op_failed     <= !op_known || address_fault || length_fault;
    op_block_ok   <= op_block && !block_length_bad && !block_address_bad;
    op_words_last <= op_words - 8'd1;
  end

  // The sequence distance is taken a cycle before its compares, and both
  // long before CLASSIFY reads them. The last register step is compared
  // while its access runs.
  always_ff @(posedge clk) begin
    seq_distance      <= request_seq - control.last;
    distance_adjacent <= seq_distance == 32'd1;
    distance_older    <= seq_distance == 32'hffffffff;
    distance_same     <= seq_distance == 32'd0;
    distance_ahead    <= seq_distance != 32'd0 && seq_distance <= 32'h10000;
    step_final        <= control.step == op_words_last;
  end

  // data bytes of a write, a cycle after the parse registered them
  always_ff @(posedge clk) begin
    if (wdata_take) write_data <= {write_data[23:0], parse_byte};
  end

  // Register accesses are formed a cycle after the copy asks for one, from
  // a registered request, so the fields' enables start at a flip-flop. The
  // step holds in WAIT until the access is done, and the last data byte of
  // a write is in write_data by then.
  logic access_request;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_request <= 1'b0;
      access_start   <= 1'b0;
    end else begin
      access_request <= copy_access[0];
      access_start   <= access_request;
    end
  end

  always_ff @(posedge clk) begin
    if (access_request) begin
      access_address <= op_status_read ? status_address(control.step[2:0])
                                       : request_addr[15:0] + {8'd0, control.step};
      access_wdata   <= write_data;
      access_write   <= op_write;
    end
  end

  // Read words go into the slot in pairs, and a failed STATUS word reads
  // all ones. The bridge's error is valid only with its done, so the word
  // is taken then.
  logic [31:0] read_value;
  logic [31:0] taken_value;
  assign read_value = bridge_error ? 32'hffffffff : bridge_rdata;

  // The word is taken on the datapath's own vote, as copy 0 takes it. The
  // step stands still in WAIT, which is never left and entered again in one
  // cycle, so its decode is taken from a register of the cycle before.
  logic       take_rdata;
  logic [7:0] step_pick;
  logic       step_even;

  assign take_rdata = control.state[S_WAIT] && bridge_done;

  always_ff @(posedge clk) begin
    step_pick <= 8'd1 << control.step[2:0];
    step_even <= !control.step[0];
  end

  always_ff @(posedge clk) begin
    if (take_rdata) taken_value <= read_value;
    if (take_rdata && step_even) first_word <= read_value;
    for (int word = 0; word < 8; word++) begin
      if (at_decide) failed[word] <= 1'b0;
      if (take_rdata && bridge_error && step_pick[word]) failed[word] <= 1'b1;
    end
  end

  logic [63:0] store_payload;
  logic [31:0] header_address;

  assign header_address = op_status_read ? {24'd0, failed} : request_addr;

  always_comb begin
    if (at_store) begin
      if (lagged.part[0])
        store_payload = {header_address, request_count};
      else
        store_payload = {request_seq, request_op | 8'h80, 5'd0, lagged.status, 8'd0, lagged.step};
    end else begin
      store_payload = lagged.step[0] ? {first_word, taken_value} : {taken_value, 32'd0};
    end
  end

  // A reply word is formed from the lagged control a cycle after the copy
  // asks for it, and written a cycle later. Nothing reads it sooner, because
  // SKIP lies between the last store and a load.
  logic        store_request;
  logic        store_write;
  logic [7:0]  store_address;
  logic [63:0] store_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      store_request <= 1'b0;
      store_write   <= 1'b0;
    end else begin
      store_request <= copy_store_write[0];
      store_write   <= store_request;
    end
  end

  always_ff @(posedge clk) begin
    store_address <= at_store ? {1'b0, lagged.slot, 5'd0, lagged.part[0]}
                              : {1'b0, lagged.slot, 6'd0} + 8'd2 + {1'b0, lagged.step[7:1]};
    store_word    <= store_payload;
  end

  // The write word, a reply word with its check bits or a readout word, is
  // formed in a kept instance, so that the encode is mapped as shallow as
  // it can be and not as deep as the rest of the link.
  logic [71:0] write_word;

  host_store_word write_pick (
    .store_write (store_write),
    .store_word  (store_word),
    .fill_word   (fill_word),
    .write_word  (write_word)
  );

  always_ff @(posedge clk) begin
    if (store_write)     store[store_address] <= write_word;
    else if (fill_write) store[fill_address] <= write_word;
  end

  // The read address is registered, the block RAM's output goes through a
  // fabric register, and the syndrome is registered before the correction,
  // so a read takes five cycles to reach store_decoded.
  logic [7:0]  store_syndrome;
  logic [7:0]  store_check;
  logic [63:0] store_data;
  logic [7:0]  load_address;

  host_syndrome store_checker (.word(store_pipe), .syndrome(store_check));

  always_ff @(posedge clk) begin
    load_address   <= {1'b0, control.slot, 5'd0, control.state[S_LOAD] && control.part[0]};
    store_q        <= store[at_send ? send_address : load_address];
    store_pipe     <= store_q;
    store_syndrome <= store_check;
    store_data     <= store_pipe[63:0];
    store_decoded  <= secded_correct(store_data, store_syndrome);
  end

  // readout words: FIFO output a cycle after the read, registered, then written
  logic [7:0] fill_syndrome;
  logic       syndrome_zero;
  logic       syndrome_single;
  logic [7:0] syndrome_column;
  logic [2:0] flag_line;
  logic [6:0] flag_index_line [2];

  // The buffer address is cleared a cycle after FILL is entered, two before
  // its first word can be written.
  logic fill_clear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_valid   <= 1'b0;
      fill_write   <= 1'b0;
      fill_clear   <= 1'b0;
      fill_address <= BUFFER_BASE;
      flag_line    <= '0;
    end else begin
      fill_valid <= copy_fetch[0];
      fill_write <= fill_valid;
      fill_clear <= copy_fill_clear[0];
      flag_line  <= {flag_line[1:0], fill_write};
      if (fill_clear)         fill_address <= BUFFER_BASE;
      else if (fill_write)    fill_address <= fill_address + 1'b1;
    end
  end

  // The uncorrectable flag is found over three registered steps: the
  // syndrome, then whether it is zero, of one bit or matches a data column
  // in each group of eight, then the flag.
  logic [7:0] fill_check;
  logic       fill_one_bit;

  host_syndrome fill_checker (.word(fill_word), .syndrome(fill_check));

  // exactly one bit set, by compares, since a count of the bits maps to a
  // carry chain
  always_comb begin
    fill_one_bit = 1'b0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (fill_syndrome == 8'd1 << bit_index) fill_one_bit = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (fill_valid) fill_word <= readout_word;
    fill_syndrome   <= fill_check;
    syndrome_zero   <= fill_syndrome == 8'h00;
    syndrome_single <= fill_one_bit;
    for (int group = 0; group < 8; group++) begin
      syndrome_column[group] <= 1'b0;
      for (int column = 8 * group; column < 8 * group + 8; column++)
        if (fill_syndrome == secded_column(column)) syndrome_column[group] <= 1'b1;
    end
    flag_value         <= !syndrome_zero && !syndrome_single && syndrome_column == 8'h00;
    flag_index_line[0] <= fill_address[6:0];
    flag_index_line[1] <= flag_index_line[0];
    flag_index         <= flag_index_line[1];
  end

  // where a block read starts, from the request or from a stored header
  always_ff @(posedge clk) begin
    if (control.state[S_LOAD]) begin
      block_load_offset <= store_decoded[56:32];
      block_load_count  <= store_decoded[25:0];
    end else begin
      block_load_offset <= request_addr[24:0];
      block_load_count  <= request_count[25:0];
    end
  end

  // header of the frame to send, and what a stored header asks for
  always_ff @(posedge clk) begin
    if (at_load_header) begin
      stored_block <= store_decoded[31:24] == (OP_READ_BLOCK | 8'h80) && store_decoded[23:16] == STATUS_OK;
      stored_error <= store_decoded[23:16] != STATUS_OK;
    end
    if (at_load_header) {reply_seq, reply_op, reply_status, reply_len} <= store_decoded[63:0];
    if (at_load_address) reply_addr <= store_decoded[63:32];
    if (at_direct) begin
      reply_seq    <= request_seq;
      reply_op     <= request_op | 8'h80;
      reply_status <= STATUS_OUT_OF_WINDOW;
      reply_len    <= '0;
      reply_addr   <= request_addr;
    end
    if (at_block_header) begin
      reply_seq    <= lagged.last - {31'd0, lagged.block_previous};
      reply_op     <= OP_READ_BLOCK | 8'h80;
      reply_status <= block_empty ? STATUS_BUS_ERROR : STATUS_OK;
      reply_len    <= {8'd0, lagged.step};
      reply_addr   <= {7'd0, lagged.block_offset};
    end
  end

  // UDP payload length: the reply header and its register words, or a block
  // datagram's header, flags and words. It is taken in the first cycle of
  // the checksum, and the send fields below stay fixed through the frame.
  logic [15:0] ip_total;
  logic [15:0] udp_total;
  logic [15:0] sum_term;
  logic        send_arp;
  logic        send_block;

  always_ff @(posedge clk) begin
    if (at_prepare_first) begin
      if (lagged.send_kind == SEND_BLOCK)
        payload_length <= 12'd28 + {1'b0, lagged.step, 3'd0};
      else if (reply_op == (OP_READ_REG | 8'h80) || reply_op == (OP_STATUS | 8'h80))
        payload_length <= 12'd12 + {2'b00, reply_len[7:0], 2'd0};
      else
        payload_length <= 12'd12;
      send_arp   <= lagged.send_kind == SEND_ARP;
      send_block <= lagged.send_kind == SEND_BLOCK;
    end
    if (at_prepare_second) begin
      ip_total   <= 16'd28 + {4'd0, payload_length};
      udp_total  <= 16'd8 + {4'd0, payload_length};
      last_pointer <= send_arp ? 12'd45 : 12'd45 + payload_length;
      last_before  <= send_arp ? 12'd44 : 12'd44 + payload_length;
    end
  end

  // The checksum runs through its own phases from the first checksum cycle,
  // one carry chain a cycle, and is ready long before byte 24 is picked.
  // The phases are one hot, each bit a cycle after the one below. The sum's
  // steps are registered from the phases a cycle ahead, so a single adder
  // with flip-flop selects does all of them: the load adds the first term
  // to zero, the next five add a term each, and two folds add the bits above
  // 15, of which only bit 16 can be set in the second.
  logic [10:1] sum_phase;
  logic        sum_load;
  logic        sum_add;
  logic        sum_fold;
  logic        sum_step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum_phase <= '0;
      sum_load  <= 1'b0;
      sum_add   <= 1'b0;
      sum_fold  <= 1'b0;
      sum_step  <= 1'b0;
    end else begin
      sum_phase <= {sum_phase[9:1], at_prepare_first};
      sum_load  <= sum_phase[1];
      sum_add   <= |sum_phase[6:2];
      sum_fold  <= |sum_phase[8:7];
      sum_step  <= |sum_phase[8:1];
    end
  end

  always_ff @(posedge clk) begin
    unique case (1'b1)
      sum_phase[1]: sum_term <= 16'hc511;
      sum_phase[2]: sum_term <= own_ip[31:16];
      sum_phase[3]: sum_term <= ip_total;
      sum_phase[4]: sum_term <= own_ip[15:0];
      sum_phase[5]: sum_term <= peer_ip[31:16];
      default:      sum_term <= peer_ip[15:0];
    endcase
    if (sum_step)
      header_sum <= (sum_load ? 20'd0 : sum_add ? header_sum : {4'd0, header_sum[15:0]})
                  + (sum_fold ? {16'd0, header_sum[19:16]} : {4'd0, sum_term});
    if (sum_phase[10]) header_checksum <= ~header_sum[15:0];
  end


  // The first byte is loaded at the end of the checksum, the next one with
  // every byte taken. Header bytes are picked by a one-hot token that moves
  // with the byte pointer, so the pick is an AND-OR of the fields instead
  // of a 54-way select by the pointer. Bytes from 54 on are flags or words.
  logic [11:0] byte_index;
  logic [7:0]  next_byte;
  logic [7:0]  header_byte;
  logic [53:0] header_token;
  logic        arp;

  assign byte_index = byte_pointer;
  assign arp        = send_arp;

  function automatic logic [7:0] header_field(input int number);
    logic [7:0] value;
    value = 8'h00;
    case (number)
      0, 1, 2, 3, 4, 5:       value = peer_mac[8 * (5 - number) +: 8];
      6, 7, 8, 9, 10, 11:     value = own_mac[8 * (11 - number) +: 8];
      12:                                    value = 8'h08;
      13:                                    value = arp ? 8'h06 : 8'h00;
      14:                                    value = arp ? 8'h00 : 8'h45;
      15:                                    value = arp ? 8'h01 : 8'h00;
      16:                                    value = arp ? 8'h08 : ip_total[15:8];
      17:                                    value = arp ? 8'h00 : ip_total[7:0];
      18:                                    value = arp ? 8'h06 : 8'h00;
      19:                                    value = arp ? 8'h04 : 8'h00;
      20:                                    value = arp ? 8'h00 : 8'h40;
      21:                                    value = arp ? 8'h02 : 8'h00;
      22:                                    value = arp ? own_mac[47:40] : 8'h40;
      23:                                    value = arp ? own_mac[39:32] : 8'h11;
      24:                                    value = arp ? own_mac[31:24] : header_checksum[15:8];
      25:                                    value = arp ? own_mac[23:16] : header_checksum[7:0];
      26:                                    value = arp ? own_mac[15:8] : own_ip[31:24];
      27:                                    value = arp ? own_mac[7:0] : own_ip[23:16];
      28:                                    value = arp ? own_ip[31:24] : own_ip[15:8];
      29:                                    value = arp ? own_ip[23:16] : own_ip[7:0];
      30:                                    value = arp ? own_ip[15:8] : peer_ip[31:24];
      31:                                    value = arp ? own_ip[7:0] : peer_ip[23:16];
      32:                                    value = arp ? peer_mac[47:40] : peer_ip[15:8];
      33:                                    value = arp ? peer_mac[39:32] : peer_ip[7:0];
      34:                                    value = arp ? peer_mac[31:24] : own_port[15:8];
      35:                                    value = arp ? peer_mac[23:16] : own_port[7:0];
      36:                                    value = arp ? peer_mac[15:8] : peer_port[15:8];
      37:                                    value = arp ? peer_mac[7:0] : peer_port[7:0];
      38:                                    value = arp ? peer_ip[31:24] : udp_total[15:8];
      39:                                    value = arp ? peer_ip[23:16] : udp_total[7:0];
      40:                                    value = arp ? peer_ip[15:8] : 8'h00;
      41:                                    value = arp ? peer_ip[7:0] : 8'h00;
      42, 43, 44, 45:               value = reply_seq[8 * (45 - number) +: 8];
      46:                                    value = reply_op;
      47:                                    value = reply_status;
      48:                                    value = reply_len[15:8];
      49:                                    value = reply_len[7:0];
      50, 51, 52, 53:               value = reply_addr[8 * (53 - number) +: 8];
      default:                                  value = 8'h00;
    endcase
    return value;
  endfunction

  // The pick is split at the token register: each group of six fields is
  // picked for the token's next position and registered, and the groups are
  // ORed after it. The token and the groups change only when the token
  // moves, so the clear and the move reach their flip-flops as reset and
  // clock enable, and only the fields pass through logic. A group that is
  // held keeps the fields it was picked from, which stand still from
  // PREPARE to the end of the frame. The token is cleared in the first of
  // the two clear cycles only, from a flip-flop of its own without reset,
  // so that it is not merged with prepare_line[1]. No byte is taken in the
  // second. The token moves on a copy of load_byte, also without reset,
  // which splits the byte enable's load between the token and the rest.
  logic            token_clear;
  logic            token_load;
  logic [53:0]     token_shifted;
  logic [8:0][7:0] group_shifted;
  logic [8:0][7:0] header_group;

  assign token_shifted = header_token << 1;

  always_comb begin
    for (int group = 0; group < 9; group++) begin
      group_shifted[group] = 8'h00;
      for (int number = 6 * group; number < 6 * group + 6; number++)
        group_shifted[group] = group_shifted[group] | ({8{token_shifted[number]}} & header_field(number));
    end
  end

  always_ff @(posedge clk) begin
    token_clear <= at_prepare_first;
    token_load  <= |prepare_line[5:2] || tx_ready_next;
    if (token_clear) begin
      header_token <= 54'd1;
      header_group <= {64'd0, header_field(0)};
    end else if (token_load) begin
      header_token <= token_shifted;
      header_group <= group_shifted;
    end
  end

`ifndef SYNTHESIS
  // Pick the groups afresh every cycle, as from the token's next value, to
  // check the held groups against them whenever a byte is taken.
  logic [53:0]     token_check;
  logic [8:0][7:0] group_check;

  always_comb begin
    token_check = header_token;
    if (token_clear)     token_check = 54'd1;
    else if (token_load) token_check = token_shifted;
  end

  always @(posedge clk) begin
    for (int group = 0; group < 9; group++) begin
      group_check[group] <= 8'h00;
      for (int number = 6 * group; number < 6 * group + 6; number++)
        if (token_check[number]) group_check[group] <= header_field(number);
    end
  end

  always @(posedge clk) begin
    if (checks_armed && token_load != load_byte)
      $fatal(1, "host_engine: token enable differs from the byte enable");
    if (checks_armed && load_byte && header_group != group_check)
      $fatal(1, "host_engine: held header group differs from the fields under the token");
  end
`endif

  always_comb begin
    header_byte = 8'h00;
    for (int group = 0; group < 9; group++) header_byte = header_byte | header_group[group];
  end

  // pick the candidates, then the byte, a register stage apart
  logic [7:0] header_pick;
  logic [7:0] flags_pick;
  logic [7:0] word_pick;
  logic [1:0] pick_select;

  // flags byte k covers words 8 k to 8 k + 7 and goes out as byte 54 + k
  logic [3:0] flags_byte;
  logic [7:0] flags_read;
  logic [7:0] flags_valid;
  logic       flags_full;
  logic       flags_partial;
  logic [7:0] flags_partial_mask;

  // the pointer plus 10, counted alongside it
  always_ff @(posedge clk) begin
    if (at_prepare_clear) flags_byte <= 4'd10;
    else if (load_byte)   flags_byte <= flags_byte + 1'b1;
  end

  assign flags_full    = lagged.step[7] || flags_byte < lagged.step[6:3];
  assign flags_partial = !lagged.step[7] && flags_byte == lagged.step[6:3];

  always_comb begin
    for (int column = 0; column < 8; column++) flags_partial_mask[column] = column < int'(lagged.step[2:0]);
  end

  // Uncorrectable flags, one small RAM per bit of a flags byte, written for
  // every word filled. Flags left from an earlier datagram are masked off by
  // the word count when they are read.
  for (genvar column = 0; column < 8; column++) begin : gen_flags
    logic flag_memory [16];

    always_ff @(posedge clk) begin
      if (flag_line[2] && flag_index[2:0] == 3'(column)) flag_memory[flag_index[6:3]] <= flag_value;
    end

    assign flags_read[column]  = flag_memory[flags_byte];
    assign flags_valid[column] = flags_full || (flags_partial && flags_partial_mask[column]);
  end

  always_ff @(posedge clk) begin
    if (load_byte) begin
      header_pick <= header_byte;
      flags_pick  <= flags_read & flags_valid;
      word_pick   <= word_register[8 * ((13 - int'(byte_index[2:0])) % 8) +: 8];
      if (byte_index < 12'd54)                        pick_select <= 2'd0;
      else if (send_block && byte_index < 12'd70)     pick_select <= 2'd1;
      else                                            pick_select <= 2'd2;
    end
  end

  always_comb begin
    case (pick_select)
      2'd0:    next_byte = header_pick;
      2'd1:    next_byte = flags_pick;
      default: next_byte = word_pick;
    endcase
  end

  // The next two bytes after the one on offer wait in registers, so the
  // picking has two cycles.
  logic [7:0] byte_ahead;
  logic [7:0] byte_later;

  // Words are read five cycles before they are taken, which is when the
  // pointer's low bits are 5 (data starts at byte 54 or 70). Word k is
  // therefore read from pointer 48 + 8 k of a reply and 64 + 8 k of a block
  // datagram, and the base takes off the pointer's whole words below those.
  logic [7:0] send_base;

  always_ff @(posedge clk) begin
    if (prepare_line[2]) send_base <= send_block ? BUFFER_BASE - 8'd8 : {1'b0, lagged.slot, 6'd2} - 8'd6;
    send_address <= send_base + byte_pointer[10:3];
  end

  always_ff @(posedge clk) begin
    if (at_prepare_clear) byte_pointer <= '0;
    else if (load_byte)   byte_pointer <= byte_pointer + 1'b1;
  end

  // The byte on offer is four behind the pointer, so it is the last when
  // the pointer stands at last_pointer.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)            at_last <= 1'b0;
    else if (load_byte) at_last <= byte_pointer == last_before;
    else                at_last <= byte_pointer == last_pointer;
  end

  always_ff @(posedge clk) begin
    if (load_byte) begin
      tx_data    <= byte_ahead;
      byte_ahead <= byte_later;
      byte_later <= next_byte;
    end
    if (load_byte && byte_pointer[2:0] == 3'd5)
      word_register <= store_decoded[63:0];
  end

  // ---------------------------------------------------------------- outputs

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rx_pop <= 1'b0;
    else     rx_pop <= copy_pop[0];
  end
  assign tx_valid     = at_send;
  assign tx_last      = at_last;
  assign block_start  = copy_block_start[0];
  assign block_offset = control.block_offset;
  assign block_count  = control.block_active ? control.block_remaining : 26'd0;

  assign event_arp_reply      = copy_event_arp[0];
  assign event_request        = copy_event_request[0];
  assign event_replay         = copy_event_replay[0];
  assign event_error_reply    = copy_event_error[0];
  assign event_ignored        = copy_event_ignored[0];
  assign event_block_datagram = copy_event_block[0];
  assign sequence_held        = control.held;
  assign last_sequence        = control.last;
  assign block_running        = control.block_active;
  assign vote_mismatch        = |mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{copy_pop[2:1], copy_fetch[2:1], copy_parse[2:1], copy_access[2:1],
                    copy_take_wdata[2:1], copy_store_write[2:1],
                    copy_fill_clear[2:1],
                    copy_block_start[2:1], copy_event_arp[2:1], copy_event_request[2:1],
                    copy_event_replay[2:1], copy_event_error[2:1], copy_event_ignored[2:1],
                    copy_event_block[2:1], store_decoded[65:64],
                    checksum_high, request_len[15:14]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

/* verilator lint_off DECLFILENAME */

// Next state of one host engine control copy
(* keep_hierarchy *)
module host_engine_decide
  import host_pkg::*;
(
  input  engine_t     cur,

  // counts from the vote
  input  logic [5:0]  index_count,
  input  logic [12:0] left_less,
  input  logic [7:0]  step_more,
  input  logic [11:0] timer_more,
  input  logic [8:0]  fetch_remaining,
  input  logic [8:0]  fill_words,
  input  logic [24:0] offset_sum,
  input  logic [25:0] remaining_less,

  // this copy's receive and readout FIFO copies
  input  logic        rx_valid,
  input  logic        readout_clear,

  // block read request
  input  logic        block_busy,
  input  logic        block_cut,
  input  logic        requester_in_peer,

  // registered results of the datapath
  input  logic [12:0] frame_rest,
  input  logic        arp_ok,
  input  logic        request_ok,
  input  logic        block_count,
  input  logic        op_failed,
  input  logic        op_block_ok,
  input  logic        op_write,
  input  logic [2:0]  op_status,
  input  logic [31:0] request_seq,
  input  logic        distance_adjacent,
  input  logic        distance_older,
  input  logic        distance_same,
  input  logic        distance_ahead,
  input  logic        bridge_done,
  input  logic        bridge_stop,
  input  logic        step_final,
  input  logic        stored_block,
  input  logic        stored_error,
  input  logic [24:0] load_offset,
  input  logic [25:0] load_count,
  input  logic        tx_ready,
  input  logic        at_last,
  input  logic        fill_write,

  // next state, but for the fields a fetch changes
  output engine_t     nxt,

  // actions, copy 0's drive the datapath
  output logic        parse,
  output logic        access,
  output logic        take_wdata,
  output logic        store_write,
  output logic        fill_clear,
  output logic        block_start,
  output logic        event_arp,
  output logic        event_request,
  output logic        event_replay,
  output logic        event_error,
  output logic        event_ignored,
  output logic        event_block
);

  // sequence window: execute L + 1 to L + 65536, replay L and a stored L - 1
  logic execute;
  logic replay_last;
  logic replay_previous;

  assign execute         = !cur.held || cur.seq_ahead;
  assign replay_last     = cur.held && cur.seq_same;
  assign replay_previous = cur.held && cur.previous_valid && cur.older;

  // The steps that count their parts, every other state holds part at 0.
  // WRITE_DATA and LOAD end at part 7, where the count wraps to 0 anyway.
  logic counting;

  assign counting = (cur.state[S_SETTLE] && cur.part != 3'd6) || cur.state[S_WRITE_DATA]
                 || (cur.state[S_STORE] && !cur.part[0]) || cur.state[S_LOAD]
                 || (cur.state[S_PREPARE] && cur.part != 3'd6) || (cur.state[S_CLASSIFY] && !cur.part[0]);

  // After a cut, or a read that stalls, the words that arrived go out and
  // then a BUS_ERROR datagram. A frame waiting before the first word is
  // served first. Neither reads another word. No word is in flight when
  // flight_clear is set. The leave and the stop are held a cycle ahead, as
  // leave_due and fill_stop.

  // transitions
  logic idle_receive;
  logic idle_start;
  logic idle_fill;
  logic receive_done;
  logic count_done;
  logic settle_done;
  logic check_count;
  logic check_classify;
  logic decide_execute;
  logic decide_store;
  logic decide_access;
  logic access_data;
  logic access_wait;
  logic data_done;
  logic wait_error;
  logic wait_store;
  logic wait_access;
  logic skip_enter;
  logic skip_load;
  logic skip_prepare;
  logic skip_idle;
  logic load_done;
  logic load_idle;
  logic load_prepare;
  logic prepare_done;
  logic send_done;
  logic fill_send;
  logic fill_idle;
  logic fill_stay;
  logic start_entry;

  assign idle_receive   = cur.state[S_IDLE] && cur.frame_waiting;
  assign idle_start     = cur.start_due;
  assign idle_fill      = cur.state[S_IDLE] && !cur.frame_waiting && cur.fill_ready && !block_busy
                       && requester_in_peer;
  assign receive_done   = cur.state[S_RECEIVE] && cur.index_end;
  assign count_done     = cur.state[S_COUNT] && cur.index_end;
  assign settle_done    = cur.state[S_SETTLE] && cur.part == 3'd6;
  assign check_count    = cur.state[S_CHECK] && !arp_ok && request_ok && block_count;
  assign check_classify = cur.state[S_CHECK] && !arp_ok && request_ok && !block_count;
  // executing is set for exactly the DECIDE cycle of an EXECUTE verdict
  assign decide_execute = cur.executing;
  assign decide_store   = cur.executing && (op_failed || op_block_ok);
  assign decide_access  = cur.executing && !op_failed && !op_block_ok;
  assign access_data    = cur.state[S_ACCESS] && op_write;
  assign access_wait    = cur.state[S_ACCESS] && !op_write;
  assign data_done      = cur.state[S_WRITE_DATA] && cur.part == 3'd7;
  assign wait_error     = bridge_stop;
  assign wait_store     = cur.state[S_WAIT] && bridge_done && (wait_error || step_final);
  assign wait_access    = cur.state[S_WAIT] && bridge_done && !wait_error && !step_final;
  // into SKIP from CHECK (ARP or ignored), DECIDE (replay or refuse) and STORE
  assign skip_enter     = (cur.state[S_CHECK] && (arp_ok || !request_ok))
                       || (cur.state[S_DECIDE] && !cur.executing)
                       || (cur.state[S_STORE] && cur.part[0]);
  assign skip_load      = cur.state[S_SKIP] && cur.left_zero && cur.then_load;
  assign skip_prepare   = cur.state[S_SKIP] && cur.left_zero && cur.then_prepare;
  assign skip_idle      = cur.state[S_SKIP] && cur.left_zero && !cur.then_load && !cur.then_prepare;
  assign load_done      = cur.load_end;
  assign load_idle      = load_done && stored_block;
  assign load_prepare   = load_done && !stored_block;
  assign prepare_done   = cur.prepare_end;
  assign send_done      = cur.state[S_SEND] && tx_ready && at_last;
  // Before the first word nothing is in flight and more is set, so a leave
  // needs only that no stop is due.
  assign fill_send      = cur.state[S_FILL] && cur.flight_clear && (!cur.more || cur.fill_stop);
  assign fill_idle      = cur.state[S_FILL] && cur.leave_due && !cur.fill_stop && !(cur.flight_clear && !cur.more);
  assign fill_stay      = cur.state[S_FILL] && !fill_send && !fill_idle;

  // The words to fetch are compared with zero and one a cycle ahead, so
  // that no carry chain lies before the read enable.
  logic fill_words_zero;
  logic fill_words_one;

  assign fill_words_zero = !cur.remaining_large && cur.block_remaining[6:0] == 7'd2;
  assign fill_words_one  = !cur.remaining_large && cur.block_remaining[6:0] == 7'd3;

  always_comb begin
    nxt           = cur;
    parse         = 1'b0;
    access        = 1'b0;
    take_wdata    = 1'b0;
    store_write   = 1'b0;
    fill_clear    = 1'b0;
    event_arp     = 1'b0;
    event_request = 1'b0;
    event_replay  = 1'b0;
    event_error   = 1'b0;
    event_ignored = 1'b0;
    event_block   = 1'b0;

    // start_due is set only with IDLE, so it starts the request without a
    // decode of the state. A check in the engine holds it to the IDLE bit.
    block_start = cur.start_due;

    // Count the bytes left, and whether none is, a pop ahead. The count is
    // taken from the frame's length throughout RECEIVE and kept less two, so
    // the sign bit marks the last byte.
    if (cur.state[S_RECEIVE]) begin
      nxt.left      = frame_rest;
      nxt.left_zero = 1'b0;
    end else if (cur.popping) begin
      nxt.left      = left_less;
      nxt.left_zero = cur.left[12];
    end

    // Load or move the block read a cycle after the step that asks for it,
    // from flags and the step held in the copy, and hold its compares a
    // cycle ahead. PREPARE leaves the step as it is.
    nxt.block_load      = 1'b0;
    nxt.executing       = 1'b0;
    nxt.advance         = (cur.state[S_PREPARE] && cur.part == 3'd0 && cur.send_kind == SEND_BLOCK) ? cur.step : 8'd0;
    nxt.remaining_zero  = cur.block_remaining == 26'd0;
    nxt.remaining_large = cur.block_remaining[25:7] != 19'd0;
    nxt.block_offset    = cur.block_load ? load_offset : offset_sum;
    nxt.block_remaining = cur.block_load ? load_count : remaining_less;

    // The FIFO's words are counted from the remaining count whenever FILL is
    // not running, so FILL starts from a settled count.
    nxt.part          = counting ? cur.part + 1'b1 : 3'd0;
    nxt.to_fetch      = fill_words;
    nxt.to_fetch_zero = fill_words_zero;
    nxt.to_fetch_one  = fill_words_one;

    // the last pop of RECEIVE (index F + 53) and of COUNT (F + 57), a cycle ahead
    nxt.index_end = (cur.state[S_RECEIVE] && cur.index == 6'(F + 52))
                 || (cur.state[S_COUNT] && cur.index == 6'(F + 56));

    // A block datagram that was empty or the last ends the read at part 4 of
    // PREPARE, once the remaining count is compared.
    nxt.block_stop = cur.state[S_PREPARE] && cur.part == 3'd3 && cur.send_kind == SEND_BLOCK
                  && (cur.empty_datagram || cur.remaining_zero);

    // The block read flags are sums of their few sources. A new sequence
    // number (DECIDE with EXECUTE) ends the read in progress and leaves it
    // pending for the stop request, and block_load starts a new one. A cut
    // notice that arrives while the request is pending belongs to the read
    // it replaces and is dropped.
    nxt.block_active  = (cur.block_active && !decide_execute && !cur.block_stop) || cur.block_load;
    nxt.block_pending = (cur.block_pending && !idle_start) || (decide_execute && cur.block_active)
                     || cur.block_load;

    // An executed request's number becomes the last one in DECIDE. The load
    // follows the executing flag alone, which is set in DECIDE only.
    if (decide_execute) begin
      nxt.held           = 1'b1;
      nxt.last           = request_seq;
      nxt.previous_valid = cur.held && cur.adjacent;
    end
    nxt.block_cut     = (fill_send && cur.more)
                     || ((cur.block_cut || (block_cut && cur.block_active && !cur.block_pending))
                         && !decide_execute && !cur.block_load && !(cur.block_stop && cur.empty_datagram));
    // The FIFO sees the last pop of a frame a cycle late and registers its
    // valid, so a waiting frame counts from the second cycle in IDLE or
    // FILL, and from the third after SKIP, which may end with a pop.
    nxt.skipped       = cur.state[S_SKIP];
    nxt.frame_waiting = rx_valid && !cur.skipped && (cur.state[S_IDLE] || cur.state[S_FILL]);

    unique case (1'b1)
      // frames go first, then a pending block request, then block datagrams
      cur.state[S_IDLE]: begin
        nxt.index      = '0;
        nxt.step       = '0;
        nxt.fill_timer = '0;
        nxt.timer_out  = 1'b0;
        nxt.timer_due  = 1'b0;
        fill_clear     = idle_fill;
      end

      // pop the length and the headers up to the request's addr field
      cur.state[S_RECEIVE]: begin
        parse       = 1'b1;
        nxt.index   = index_count;
        nxt.counted = 1'b0;
      end

      cur.state[S_CHECK]: begin
        if (arp_ok) begin
          nxt.then_action = THEN_ARP;
        end else if (!request_ok) begin
          event_ignored   = 1'b1;
          nxt.then_action = THEN_IDLE;
        end
      end

      // take the sequence compares, then decide on them
      cur.state[S_CLASSIFY]: begin
        if (cur.part == 3'd0) begin
          nxt.adjacent  = distance_adjacent;
          nxt.older     = distance_older;
          nxt.seq_same  = distance_same;
          nxt.seq_ahead = distance_ahead;
        end else begin
          nxt.block_load = execute && op_block_ok;
          nxt.executing  = execute;
          if (execute)                             nxt.verdict = VERDICT_EXECUTE;
          else if (replay_last || replay_previous) nxt.verdict = VERDICT_REPLAY;
          else                                     nxt.verdict = VERDICT_REFUSE;
        end
      end

      cur.state[S_COUNT]: begin
        parse       = 1'b1;
        nxt.index   = index_count;
        nxt.counted = 1'b1;
      end

      cur.state[S_DECIDE]: begin
        nxt.step        = '0;
        nxt.then_action = THEN_REPLY;
        nxt.slot        = request_seq[0];
        if (cur.executing) begin
          event_request = 1'b1;
          nxt.source    = SOURCE_STORE;
          nxt.status    = op_status;
          if (!op_failed && op_block_ok) begin
            nxt.then_action    = THEN_IDLE;
            nxt.block_previous = 1'b0;
          end
        end else if (cur.verdict == VERDICT_REPLAY) begin
          event_replay = 1'b1;
          nxt.source   = SOURCE_STORE;
        end else begin
          nxt.source = SOURCE_DIRECT;
        end
      end

      // one register access per step, a write after its data word
      cur.state[S_ACCESS]: begin
        access = !op_write;
      end

      // pop the four data bytes, the last arrives with the access
      cur.state[S_WRITE_DATA]: begin
        access     = cur.part == 3'd7;
        take_wdata = !cur.part[2];
      end

      cur.state[S_WAIT]: begin
        if (bridge_done) begin
          store_write = !op_write;
          nxt.step    = step_more;
          if (wait_error) begin
            store_write = 1'b0;
            nxt.status  = STATUS_BUS_ERROR[2:0];
            nxt.step    = cur.step;
          end
        end
      end

      // write the reply header, words 0 and 1 of the slot
      cur.state[S_STORE]: begin
        store_write = 1'b1;
      end

      // drop the rest of the frame
      cur.state[S_SKIP]: begin
        if (cur.left_zero) begin
          case (cur.then_action)
            THEN_REPLY: begin
              nxt.send_kind = SEND_REPLY;
              event_error   = cur.source == SOURCE_DIRECT;
            end
            THEN_ARP: begin
              nxt.send_kind = SEND_ARP;
              event_arp     = 1'b1;
            end
            default: ;
          endcase
        end
      end

      // Read the stored header, words 0 and 1 five cycles after their reads,
      // and take word 1 a cycle later. A stored block read starts again.
      cur.state[S_LOAD]: begin
        if (cur.part == 3'd6) nxt.block_load = stored_block;
        if (cur.part == 3'd7) begin
          if (stored_block) begin
            nxt.block_previous = cur.older;
          end else begin
            event_error = stored_error;
          end
        end
      end

      // The block read moves past this datagram, whose header has the old
      // offset, at the end of part 1. Whether it was empty is held first.
      cur.state[S_PREPARE]: begin
        if (cur.send_kind == SEND_BLOCK && cur.part == 3'd0) nxt.empty_datagram = cur.step == 8'd0;
      end

      // the datapath flags the last byte, as it does for the MAC
      cur.state[S_SEND]: begin
        event_block = send_done && cur.send_kind == SEND_BLOCK;
      end

      // move the next datagram's words into the buffer
      cur.state[S_FILL]: begin
        nxt.fill_timer = fill_write ? 12'd0 : timer_more;
        nxt.timer_out  = !fill_write && cur.timer_due;

        // the timer's compare, held a cycle ahead
        nxt.timer_due = !fill_write && cur.fill_timer == FILL_TIMEOUT - 12'd2;
        if (fill_write) nxt.step = step_more;
        if (fill_send) nxt.send_kind = SEND_BLOCK;

        // The count takes each fetch a cycle late, and its compares with
        // zero and one move with it.
        nxt.to_fetch      = fetch_remaining;
        nxt.to_fetch_zero = cur.fetched ? cur.to_fetch_one : cur.to_fetch_zero;
        nxt.to_fetch_one  = cur.fetched ? (cur.to_fetch == 9'd2) : cur.to_fetch_one;
      end

      default: ;
    endcase

    // Each state bit is a sum of the transitions into it, so it does not
    // pass through a select over every state.
    nxt.state[S_IDLE]       = (cur.state[S_IDLE] && !idle_receive && !idle_fill) || skip_idle || load_idle
                           || send_done || fill_idle || cur.state_lost;
    nxt.state[S_RECEIVE]    = idle_receive || (cur.state[S_RECEIVE] && !receive_done);
    nxt.state[S_SETTLE]     = receive_done || count_done || (cur.state[S_SETTLE] && !settle_done);
    nxt.state[S_CHECK]      = settle_done && !cur.counted;
    nxt.state[S_CLASSIFY]   = (settle_done && cur.counted) || check_classify || (cur.state[S_CLASSIFY] && !cur.part[0]);
    nxt.state[S_COUNT]      = check_count || (cur.state[S_COUNT] && !count_done);
    nxt.state[S_DECIDE]     = cur.state[S_CLASSIFY] && cur.part[0];
    nxt.state[S_ACCESS]     = decide_access || wait_access;
    nxt.state[S_WRITE_DATA] = access_data || (cur.state[S_WRITE_DATA] && !data_done);
    nxt.state[S_WAIT]       = access_wait || data_done || (cur.state[S_WAIT] && !bridge_done);
    nxt.state[S_STORE]      = decide_store || wait_store || (cur.state[S_STORE] && !cur.part[0]);
    nxt.state[S_SKIP]       = skip_enter || (cur.state[S_SKIP] && !cur.left_zero);
    nxt.state[S_LOAD]       = skip_load || (cur.state[S_LOAD] && !load_done);
    nxt.state[S_PREPARE]    = skip_prepare || load_prepare || fill_send || (cur.state[S_PREPARE] && !prepare_done);
    nxt.state[S_SEND]       = prepare_done || (cur.state[S_SEND] && !send_done);
    nxt.state[S_FILL]       = idle_fill || fill_stay;

    // Hold the FILL and IDLE conditions a cycle ahead, from the next values
    // of their fields.
    nxt.fill_ready = nxt.block_active && !nxt.block_pending;
    nxt.fill_stop  = nxt.block_cut || nxt.timer_out;

    // what follows SKIP, and the last parts of LOAD and PREPARE, a cycle ahead
    nxt.then_load    = nxt.then_action == THEN_REPLY && nxt.source == SOURCE_STORE;
    nxt.then_prepare = (nxt.then_action == THEN_REPLY && nxt.source == SOURCE_DIRECT) || nxt.then_action == THEN_ARP;
    nxt.load_end     = cur.state[S_LOAD] && cur.part == 3'd6;
    nxt.prepare_end  = cur.state[S_PREPARE] && cur.part == 3'd5;

    // A state vote with no bit set is taken back to IDLE a cycle after it is
    // seen, which keeps the sixteen-bit compare out of the next IDLE bit.
    // Such a vote needs two copies upset alike.
    nxt.state_lost = cur.state == 16'd0;

    // A block request is started in IDLE with no frame waiting, from a flag
    // decided a cycle ahead, so the request's field enables start at a
    // flip-flop. It is started only while the readout FIFO runs, so that
    // its write side clears for this request and not for the last one. Busy
    // and the FIFO's clear are taken a cycle early, which can only delay a
    // start: busy does not rise without one, and with busy low the FIFO
    // leaves its run state only after an SDRAM-side reset, which has
    // already reset the request's host side.
    // A request is never pending in FILL, nor does one become pending in
    // IDLE, so the terms of the next IDLE bit that leave FILL or stay out of
    // FILL are left out here. A check in the engine holds the flag to the
    // full next IDLE bit.
    start_entry   = (cur.state[S_IDLE] && !cur.frame_waiting && !(rx_valid && !cur.skipped))
                 || skip_idle || load_idle || send_done || cur.state_lost;
    nxt.start_due = start_entry && nxt.block_pending && !block_busy && !readout_clear;

    // the FIFO pop, decided from the next state in the same way
    nxt.popping = idle_receive || (cur.state[S_RECEIVE] && !receive_done) || check_count
               || (cur.state[S_COUNT] && !count_done) || access_data
               || (cur.state[S_WRITE_DATA] && cur.part < 3'd3)
               || ((skip_enter || (cur.state[S_SKIP] && !cur.left_zero)) && !nxt.left_zero);
  end

endmodule

// Fields of one engine control copy that a readout fetch changes
//
// Each field is worked out with a fetch and without one, straight from the
// vote and a few inputs, for the late select ahead of the flip-flops. Only
// FILL reads, so elsewhere both choices are the same, but a fetch always
// clears flight_clear. The bits are more, none, in_flight, fetched,
// flight_clear, leave_due, the record of the read enable and the enable.
(* keep_hierarchy *)
module host_engine_fetch (
  input  logic       idle,
  input  logic       fill,
  input  logic       frame_waiting,
  input  logic       skipped,
  input  logic       fill_ready,
  input  logic       flight_clear,
  input  logic       more,
  input  logic       none,
  input  logic       fill_stop,
  input  logic       leave_due,
  input  logic [1:0] in_flight,
  input  logic       block_active,
  input  logic       executing,
  input  logic       block_stop,
  input  logic       block_load,
  input  logic       to_fetch_sign,
  input  logic       fetched,
  input  logic       to_fetch_zero,
  input  logic       rx_valid,
  input  logic       block_busy,
  input  logic       requester_in_peer,
  input  logic       fill_valid,
  input  logic       fill_write,
  output logic [8:0] if_fetch,
  output logic [8:0] if_not
);

  // next frame_waiting and block_active, as the decisions form them
  logic waiting_next;
  logic active_next;

  assign waiting_next = rx_valid && !skipped && (idle || fill);
  assign active_next  = (block_active && !executing && !block_stop) || block_load;

  logic idle_fill;
  logic fill_send;
  logic fill_idle;
  logic fill_stay;

  assign idle_fill = idle && !frame_waiting && fill_ready && !block_busy && requester_in_peer;
  assign fill_send = fill && flight_clear && (!more || fill_stop);
  assign fill_idle = fill && leave_due && !fill_stop && !(flight_clear && !more);
  assign fill_stay = fill && !fill_send && !fill_idle;

  // The sign of the words to fetch after the late fetch, told from the
  // count's sign and its compare with zero, held a cycle ahead, so that no
  // carry chain lies before the read enable. The count stays above -256.
  logic last_fetch;

  assign last_fetch = to_fetch_sign || (fetched && to_fetch_zero);

  // The read enable is on while words are missing, unless a frame waits
  // before the first word. A fetch clears none and sets more from the count.
  logic       more_not;
  logic       none_not;
  logic [1:0] in_flight_not;
  logic       clear_not;
  logic       reading_not;
  logic       reading_fetch;

  always_comb begin
    if (fill) begin
      more_not      = more;
      none_not      = none;
      in_flight_not = in_flight - 2'(fill_write);
      clear_not     = !fill_valid && in_flight == {1'b0, fill_write};
      reading_not   = fill_stay && more && !(none && (waiting_next || !block_active));
      reading_fetch = fill_stay && !last_fetch;
    end else begin
      more_not      = more || idle_fill;
      none_not      = none || idle_fill;
      in_flight_not = idle ? 2'd0 : in_flight;
      clear_not     = !fill_valid && (idle || in_flight == 2'd0);
      reading_not   = idle_fill && !waiting_next;
      reading_fetch = reading_not;
    end
  end

  // A FIFO word in flight is counted until it is written, and nothing is in
  // flight next cycle if the count will be zero and the datapath's
  // fill_valid and fill_write, which follow a fetch and fill_valid, will be
  // clear.
  logic leave_not;

  assign leave_not = none_not && (waiting_next || !active_next);
  assign if_not    = {more_not, none_not, in_flight_not, 1'b0, clear_not, leave_not, reading_not, reading_not};

  always_comb begin
    if (fill)
      if_fetch = {!last_fetch, 1'b0, in_flight + 2'd1 - 2'(fill_write), 1'b1, 1'b0, 1'b0,
                  reading_fetch, reading_fetch};
    else
      if_fetch = {more_not, none_not, in_flight_not, 1'b0, 1'b0, leave_not, reading_not, reading_not};
  end

endmodule

// SECDED syndrome of a stored or readout word
(* keep_hierarchy *)
module host_syndrome
  import eltanin_pkg::*;
(
  input  logic [71:0] word,
  output logic [7:0]  syndrome
);

  assign syndrome = secded_syndrome(word);

endmodule

// Word written to the engine's reply store
(* keep_hierarchy *)
module host_store_word
  import eltanin_pkg::*;
(
  input  logic        store_write,
  input  logic [63:0] store_word,
  input  logic [71:0] fill_word,
  output logic [71:0] write_word
);

  assign write_word = store_write ? {secded_encode(store_word), store_word} : fill_word;

endmodule

// Late select of the engine fields that a readout fetch changes. It is kept
// as a module of its own, so that synthesis leaves the fetch, the copy's
// read record and the FIFO's valid, a single LUT ahead of the flip-flops.
(* keep_hierarchy *)
module host_fetch_select #(
  parameter int WIDTH = 1
) (
  input  logic             fetching,
  input  logic             valid,
  input  logic [WIDTH-1:0] if_fetch,
  input  logic [WIDTH-1:0] if_not,
  output logic [WIDTH-1:0] picked
);

  assign picked = fetching && valid ? if_fetch : if_not;

endmodule

/* verilator lint_on DECLFILENAME */
