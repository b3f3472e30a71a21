// Host link formats
package host_pkg;

  // request ops
  localparam logic [7:0] OP_READ_REG   = 8'h01;
  localparam logic [7:0] OP_WRITE_REG  = 8'h02;
  localparam logic [7:0] OP_READ_BLOCK = 8'h03;
  localparam logic [7:0] OP_STATUS     = 8'h04;

  // reply status
  localparam logic [7:0] STATUS_OK            = 8'd0;
  localparam logic [7:0] STATUS_BAD_OP        = 8'd1;
  localparam logic [7:0] STATUS_BAD_ADDRESS   = 8'd2;
  localparam logic [7:0] STATUS_BUS_ERROR     = 8'd3;
  localparam logic [7:0] STATUS_OUT_OF_WINDOW = 8'd4;
  localparam logic [7:0] STATUS_BAD_LENGTH    = 8'd5;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;

  localparam int BLOCK_WORDS    = 128;
  localparam int REGISTER_WORDS = 64;
  localparam int SDRAM_WORDS    = 1 << 25;

  // host engine states, one hot: each name is the index of its state bit
  localparam int S_IDLE       = 0;
  localparam int S_RECEIVE    = 1;
  localparam int S_CHECK      = 2;
  localparam int S_COUNT      = 3;
  localparam int S_DECIDE     = 4;
  localparam int S_ACCESS     = 5;
  localparam int S_WRITE_DATA = 6;
  localparam int S_WAIT       = 7;
  localparam int S_STORE      = 8;
  localparam int S_SKIP       = 9;
  localparam int S_LOAD       = 10;
  localparam int S_PREPARE    = 11;
  localparam int S_SEND       = 12;
  localparam int S_FILL       = 13;
  localparam int S_SETTLE     = 14;
  localparam int S_CLASSIFY   = 15;

  // what the sequence number asks for
  localparam logic [1:0] VERDICT_EXECUTE = 2'd0;
  localparam logic [1:0] VERDICT_REPLAY  = 2'd1;
  localparam logic [1:0] VERDICT_REFUSE  = 2'd2;

  // what follows the skip of the received frame
  localparam logic [1:0] THEN_IDLE  = 2'd0;
  localparam logic [1:0] THEN_REPLY = 2'd1;
  localparam logic [1:0] THEN_ARP   = 2'd2;

  // frame being sent
  localparam logic [1:0] SEND_ARP   = 2'd0;
  localparam logic [1:0] SEND_REPLY = 2'd1;
  localparam logic [1:0] SEND_BLOCK = 2'd2;

  // reply source
  localparam logic SOURCE_STORE  = 1'b0;
  localparam logic SOURCE_DIRECT = 1'b1;

  // The engine pops two length bytes ahead of each frame, so frame byte f is
  // popped at index f + 2.
  localparam int F = 2;

  // a fill that sees no word for this long counts as cut off
  localparam logic [11:0] FILL_TIMEOUT = 12'd4095;

  // control state of the host engine, one triplicated register
  typedef struct packed {
    logic [15:0] state;
    logic [5:0]  index;
    logic [12:0] left;
    logic        left_zero;
    logic        counted;
    logic [7:0]  step;
    logic [8:0]  to_fetch;
    logic        to_fetch_zero;
    logic        to_fetch_one;
    logic        fetched;
    logic [1:0]  in_flight;
    logic        flight_clear;
    logic        more;
    logic        none;
    logic        fetching;
    logic        timer_out;
    logic        timer_due;
    logic        frame_waiting;
    logic        skipped;
    logic        popping;
    logic [2:0]  part;
    logic [1:0]  then_action;
    logic [1:0]  send_kind;
    logic        source;
    logic        slot;
    logic [2:0]  status;
    logic [1:0]  verdict;
    logic        adjacent;
    logic        older;
    logic        seq_same;
    logic        seq_ahead;
    logic        empty_datagram;
    logic        remaining_zero;
    logic        block_stop;
    logic        index_end;
    logic        remaining_large;
    logic        block_load;
    logic        start_due;
    logic        executing;
    logic [7:0]  advance;
    logic        fill_ready;
    logic        fill_stop;
    logic        leave_due;
    logic        state_lost;
    logic        then_load;
    logic        then_prepare;
    logic        load_end;
    logic        prepare_end;
    // sequence state
    logic [31:0] last;
    logic        held;
    logic        previous_valid;
    // block read state
    logic        block_active;
    logic        block_pending;
    logic        block_cut;
    logic        block_previous;
    logic [24:0] block_offset;
    logic [25:0] block_remaining;
    logic [11:0] fill_timer;
  } engine_t;

  // Ethernet CRC-32, reflected, one byte at a time
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ 32'hedb88320;
      else                   next = next >> 1;
    end
    return next;
  endfunction

  // register read by word k of a STATUS request
  function automatic logic [15:0] status_address(input logic [2:0] index);
    case (index)
      3'd0:    return 16'h0000;
      3'd1:    return 16'h0001;
      3'd2:    return 16'h0006;
      3'd3:    return 16'h0007;
      3'd4:    return 16'h0501;
      3'd5:    return 16'h0502;
      3'd6:    return 16'h0503;
      default: return 16'h0401;
    endcase
  endfunction

  // SECDED(13,8) for the receive FIFO bytes: Hamming check bits over the
  // data bits at positions 3, 5, 6, 7, 9, 10, 11 and 12, then overall parity
  function automatic logic [4:0] byte_check(input logic [7:0] data);
    logic [3:0] hamming;
    hamming[0] = ^(data & 8'h5b);
    hamming[1] = ^(data & 8'h6d);
    hamming[2] = ^(data & 8'h8e);
    hamming[3] = ^(data & 8'hf0);
    return {^{data, hamming}, hamming};
  endfunction

  function automatic logic [3:0] byte_position(input int index);
    case (index)
      0:       return 4'd3;
      1:       return 4'd5;
      2:       return 4'd6;
      3:       return 4'd7;
      4:       return 4'd9;
      5:       return 4'd10;
      6:       return 4'd11;
      default: return 4'd12;
    endcase
  endfunction

  // corrected byte in [7:0], [8] set when the word was uncorrectable
  function automatic logic [8:0] byte_decode(input logic [12:0] word);
    logic [7:0] data;
    logic [3:0] syndrome;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] check;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       parity;
    data     = word[7:0];
    check    = byte_check(data);
    syndrome = check[3:0] ^ word[11:8];
    parity   = ^word;
    if (parity) begin
      for (int i = 0; i < 8; i++) begin
        if (syndrome == byte_position(i)) data[i] = ~data[i];
      end
    end
    return {!parity && syndrome != 4'd0, data};
  endfunction

endpackage
