// Stream parser byte codes
package parser_pkg;

  // packet types, as classified per stream byte
  localparam logic [3:0] TYPE_PAD       = 4'd0;
  localparam logic [3:0] TYPE_ADDRESS   = 4'd1;
  localparam logic [3:0] TYPE_TIMESTAMP = 4'd2;
  localparam logic [3:0] TYPE_SYNC      = 4'd3;
  localparam logic [3:0] TYPE_OVERFLOW  = 4'd4;
  localparam logic [3:0] TYPE_RESERVED  = 4'd5;
  localparam logic [3:0] TYPE_PATTERN1  = 4'd6;   // 0xc5
  localparam logic [3:0] TYPE_PATTERN2  = 4'd7;   // 0x5c
  localparam logic [3:0] TYPE_PATTERN3  = 4'd8;   // 0xa3
  // pseudo packets made by the window
  localparam logic [3:0] TYPE_ERROR     = 4'd9;
  localparam logic [3:0] TYPE_CLOSE     = 4'd10;

  // byte code: {type, size}; size is the packet length minus one
  localparam logic [6:0] CODE_FULL_TIMESTAMP = {TYPE_TIMESTAMP, 3'd6};

  function automatic logic [6:0] byte_code(input logic [7:0] value);
    logic [3:0] kind;
    logic [2:0] size;
    kind = TYPE_RESERVED;
    size = 3'd0;
    if (value == 8'h00) kind = TYPE_PAD;
    else if (value >= 8'h11 && value <= 8'h14) begin
      kind = TYPE_ADDRESS;
      size = value[2:0];
    end else if (value >= 8'h21 && value <= 8'h26) begin
      kind = TYPE_TIMESTAMP;
      size = value[2:0];
    end else if (value == 8'h3a) begin
      kind = TYPE_SYNC;
      size = 3'd7;
    end else if (value == 8'h40) kind = TYPE_OVERFLOW;
    else if (value == 8'hc5) kind = TYPE_PATTERN1;
    else if (value == 8'h5c) kind = TYPE_PATTERN2;
    else if (value == 8'ha3) kind = TYPE_PATTERN3;
    return {kind, size};
  endfunction

  function automatic logic is_reserved(input logic [3:0] kind);
    return kind == TYPE_RESERVED || kind == TYPE_PATTERN1 ||
           kind == TYPE_PATTERN2 || kind == TYPE_PATTERN3;
  endfunction

endpackage
