// Stream parser packet codes
package parser_pkg;

  // packet kinds as seen by the decoder
  localparam logic [2:0] PACKET_PAD       = 3'd0;
  localparam logic [2:0] PACKET_ADDRESS   = 3'd1;
  localparam logic [2:0] PACKET_TIMESTAMP = 3'd2;
  localparam logic [2:0] PACKET_SYNC      = 3'd3;
  localparam logic [2:0] PACKET_OVERFLOW  = 3'd4;
  localparam logic [2:0] PACKET_ERROR     = 3'd5;

  // size is the packet length minus one; a byte failing parity is an error header
  typedef struct packed {
    logic [2:0] kind;
    logic [2:0] size;
  } header_t;

  function automatic header_t classify(input logic [8:0] value);
    header_t header;
    header.kind = PACKET_ERROR;
    header.size = 3'd0;
    if (^value == 1'b0) begin
      if (value[7:0] == 8'h00) begin
        header.kind = PACKET_PAD;
      end else if (value[7:3] == 5'b00010 && value[2:0] != 3'd0 && value[2:0] <= 3'd4) begin
        header.kind = PACKET_ADDRESS;
        header.size = value[2:0];
      end else if (value[7:3] == 5'b00100 && value[2:0] != 3'd0 && value[2:0] != 3'd7) begin
        header.kind = PACKET_TIMESTAMP;
        header.size = value[2:0];
      end else if (value[7:0] == 8'h3a) begin
        header.kind = PACKET_SYNC;
        header.size = 3'd7;
      end else if (value[7:0] == 8'h40) begin
        header.kind = PACKET_OVERFLOW;
      end
    end
    return header;
  endfunction

  // up to three packets placed into fixed slots; bytes are {parity, value}
  typedef struct packed {
    logic            close;
    logic [3:0]      cause;
    logic [2:0]      packets;
    logic [2:0][2:0] kind;
    logic [2:0][2:0] size;
    logic [6:0][8:0] first;
    logic [3:0][8:0] second;
    logic [1:0][8:0] third;
  } group_t;

endpackage
