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
