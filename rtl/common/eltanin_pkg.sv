// eltanin-tp shared formats
package eltanin_pkg;

  // record kinds
  typedef enum logic [3:0] {
    KIND_ADDRESS  = 4'd0,
    KIND_SYNC     = 4'd1,
    KIND_TIMEBASE = 4'd2,
    KIND_GAP      = 4'd3,
    KIND_OPEN_GAP = 4'd4,
    KIND_TRIGGER  = 4'd5,
    KIND_EPOCH    = 4'd6
  } record_kind_t;

  // gap causes
  localparam logic [3:0] CAUSE_OVERFLOW           = 4'd1;
  localparam logic [3:0] CAUSE_BANK_FULL          = 4'd2;
  localparam logic [3:0] CAUSE_STALL              = 4'd3;
  localparam logic [3:0] CAUSE_CLOCK_LOSS         = 4'd4;
  localparam logic [3:0] CAUSE_DECODE_RESET       = 4'd5;
  localparam logic [3:0] CAUSE_DECODE_ERROR       = 4'd6;
  localparam logic [3:0] CAUSE_FRAME_LOSS         = 4'd7;
  localparam logic [3:0] CAUSE_BANK_UNCORRECTABLE = 4'd8;

  // trigger sources
  localparam logic [3:0] TRIGGER_ERROR_LINE    = 4'd1;
  localparam logic [3:0] TRIGGER_WATCHDOG_LINE = 4'd2;
  localparam logic [3:0] TRIGGER_ADDRESS_MATCH = 4'd3;
  localparam logic [3:0] TRIGGER_ORDERED_PAIR  = 4'd4;
  localparam logic [3:0] TRIGGER_HOST          = 4'd5;

  // record layout
  typedef struct packed {
    logic [3:0]  kind;
    logic [2:0]  core;
    logic        mark;
    logic [23:0] time_low;
    logic [31:0] payload;
  } record_t;

  localparam int RECORD_BITS = 64;
  localparam int WORD_BITS   = 72;
  localparam int KEY_BITS    = 51;
  localparam int BANK_DEPTH  = 4096;
  localparam int NUM_CORES   = 8;

  // packet headers
  localparam logic [7:0] HEADER_PAD        = 8'h00;
  localparam logic [7:0] HEADER_SYNC       = 8'h3a;
  localparam logic [7:0] HEADER_OVERFLOW   = 8'h40;
  localparam logic [31:0] SYNC_PATTERN     = 32'ha35cc53a;  // bytes 3a c5 5c a3, first byte in [7:0]
  localparam logic [7:0] SOURCE_IDLE       = 8'hff;

  // Hsiao SECDED(72,64) column of data bit i: weight-3 codes ascending, then
  // the first eight weight-5 codes. Functions rather than array parameters,
  // which Icarus does not take.
  function automatic logic [7:0] secded_column(input int index);
    case (index)
       0: return 8'h07;
       1: return 8'h0b;
       2: return 8'h0d;
       3: return 8'h0e;
       4: return 8'h13;
       5: return 8'h15;
       6: return 8'h16;
       7: return 8'h19;
       8: return 8'h1a;
       9: return 8'h1c;
      10: return 8'h23;
      11: return 8'h25;
      12: return 8'h26;
      13: return 8'h29;
      14: return 8'h2a;
      15: return 8'h2c;
      16: return 8'h31;
      17: return 8'h32;
      18: return 8'h34;
      19: return 8'h38;
      20: return 8'h43;
      21: return 8'h45;
      22: return 8'h46;
      23: return 8'h49;
      24: return 8'h4a;
      25: return 8'h4c;
      26: return 8'h51;
      27: return 8'h52;
      28: return 8'h54;
      29: return 8'h58;
      30: return 8'h61;
      31: return 8'h62;
      32: return 8'h64;
      33: return 8'h68;
      34: return 8'h70;
      35: return 8'h83;
      36: return 8'h85;
      37: return 8'h86;
      38: return 8'h89;
      39: return 8'h8a;
      40: return 8'h8c;
      41: return 8'h91;
      42: return 8'h92;
      43: return 8'h94;
      44: return 8'h98;
      45: return 8'ha1;
      46: return 8'ha2;
      47: return 8'ha4;
      48: return 8'ha8;
      49: return 8'hb0;
      50: return 8'hc1;
      51: return 8'hc2;
      52: return 8'hc4;
      53: return 8'hc8;
      54: return 8'hd0;
      55: return 8'he0;
      56: return 8'h1f;
      57: return 8'h2f;
      58: return 8'h37;
      59: return 8'h3b;
      60: return 8'h3d;
      61: return 8'h3e;
      62: return 8'h4f;
      63: return 8'h57;
      default: return 8'h00;
    endcase
  endfunction

  // check-bit masks, one per check bit, derived from the columns
  function automatic logic [63:0] secded_mask(input int check);
    case (check)
      0: return 64'hdf04225844b12cb7;
      1: return 64'hef0844a88952555b;
      2: return 64'hf710893112649a6d;
      3: return 64'h7b2111c22388e38e;
      4: return 64'hbd421e043c0f03f0;
      5: return 64'h3e83e007c00ffc00;
      6: return 64'hc0fc0007fff00000;
      7: return 64'h00fffff800000000;
      default: return 64'h0;
    endcase
  endfunction

  localparam logic [1:0] ECC_OK            = 2'd0;
  localparam logic [1:0] ECC_CORRECTED     = 2'd1;
  localparam logic [1:0] ECC_UNCORRECTABLE = 2'd2;

  function automatic logic [7:0] secded_encode(input logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & secded_mask(j));
    return check;
  endfunction

  function automatic logic [7:0] secded_syndrome(input logic [71:0] word);
    return secded_encode(word[63:0]) ^ word[71:64];
  endfunction

  // correct a stored word from its syndrome; status is ECC_OK, ECC_CORRECTED or ECC_UNCORRECTABLE
  function automatic logic [65:0] secded_correct(input logic [63:0] stored, input logic [7:0] syndrome);
    logic [63:0] data;
    logic [1:0]  status;
    logic        hit;
    data = stored;
    hit  = 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (syndrome == secded_column(i)) begin
        data[i] = ~data[i];
        hit     = 1'b1;
      end
    end
    if (syndrome == 8'h00)                 status = ECC_OK;
    else if (hit || $countones(syndrome) == 1) status = ECC_CORRECTED;
    else                                   status = ECC_UNCORRECTABLE;
    return {status, data};
  endfunction

  // status of a syndrome, with the one-hot test written out
  // Synthesis builds the bit count of secded_correct as an adder, which puts a
  // carry chain between a syndrome register and the status.
  function automatic logic single_bit(input logic [7:0] syndrome);
    logic single;
    single = 1'b0;
    for (int b = 0; b < 8; b++) single = single | (syndrome == 8'(1 << b));
    return single;
  endfunction

  function automatic logic [1:0] syndrome_status(input logic [7:0] syndrome);
    logic hit;
    hit = single_bit(syndrome);
    for (int i = 0; i < 64; i++) hit = hit | (syndrome == secded_column(i));
    if (syndrome == 8'h00) return ECC_OK;
    if (hit)               return ECC_CORRECTED;
    return ECC_UNCORRECTABLE;
  endfunction

  function automatic logic [65:0] secded_decode(input logic [71:0] word);
    return secded_correct(word[63:0], secded_syndrome(word));
  endfunction

  // even parity per byte
  function automatic logic [7:0] byte_parity64(input logic [63:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ^data[8*i +: 8];
    return parity;
  endfunction

  function automatic logic [5:0] byte_parity48(input logic [47:0] data);
    logic [5:0] parity;
    for (int i = 0; i < 6; i++) parity[i] = ^data[8*i +: 8];
    return parity;
  endfunction

  function automatic logic [3:0] byte_parity32(input logic [31:0] data);
    logic [3:0] parity;
    for (int i = 0; i < 4; i++) parity[i] = ^data[8*i +: 8];
    return parity;
  endfunction

  // majority of three
  function automatic logic [0:0] vote1(input logic a, input logic b, input logic c);
    return (a & b) | (a & c) | (b & c);
  endfunction

endpackage
