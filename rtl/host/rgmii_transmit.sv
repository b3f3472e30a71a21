// RGMII transmit MAC
module rgmii_transmit
  import host_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // frame bytes without preamble, padding or check sequence
  input  logic       frame_valid,
  input  logic [7:0] frame_data,
  input  logic       frame_last,
  output logic       frame_ready,

  // ODDRX1F inputs: [3:0] rising edge, [7:4] falling edge
  output logic [7:0] rgmii_data,
  output logic [1:0] rgmii_ctl,

  output logic       frame_sent,
  output logic       vote_mismatch
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] PREAMBLE = 3'd1;
  localparam logic [2:0] DATA     = 3'd2;
  localparam logic [2:0] PAD      = 3'd3;
  localparam logic [2:0] FCS      = 3'd4;
  localparam logic [2:0] GAP      = 3'd5;

  // 60 bytes before the check sequence, 12 byte times of gap
  localparam logic [10:0] MIN_DATA = 11'd60;
  localparam logic [10:0] GAP_TIME = 11'd12;

  typedef struct packed {
    logic [2:0]  state;
    logic [10:0] count;
  } transmit_t;

  localparam int W = $bits(transmit_t);

  logic [31:0]       crc;
  logic [2:0][W-1:0] q;
  logic [2:0]        mismatch;
  logic [2:0]        copy_enable;
  logic [2:0][7:0]   copy_byte;
  logic [2:0]        copy_sent;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    transmit_t cur;
    transmit_t nxt;
    logic [7:0] fcs_byte;

    tmr_reg #(.WIDTH(W), .RESET_VALUE({IDLE, 11'd0}), .REPORT_MISMATCH(k == 0)) copy (
      .clk(clk), .rst(rst),
      .copy_a(q[(k + 1) % 3]), .copy_b(q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(q[k]), .voted(cur), .mismatch(mismatch[k]));

    // check sequence, inverted, low byte first
    always_comb begin
      case (cur.count[1:0])
        2'd0:    fcs_byte = ~crc[7:0];
        2'd1:    fcs_byte = ~crc[15:8];
        2'd2:    fcs_byte = ~crc[23:16];
        default: fcs_byte = ~crc[31:24];
      endcase
    end

    always_comb begin
      nxt               = cur;
      copy_enable[k]    = 1'b0;
      copy_byte[k]      = 8'h00;
      copy_sent[k]      = 1'b0;
      case (cur.state)
        IDLE: begin
          if (frame_valid) begin
            nxt.state = PREAMBLE;
            nxt.count = '0;
          end
        end
        PREAMBLE: begin
          copy_enable[k]    = 1'b1;
          copy_byte[k]      = cur.count[2:0] == 3'd7 ? 8'hd5 : 8'h55;
          nxt.count         = cur.count + 1'b1;
          if (cur.count[2:0] == 3'd7) begin
            nxt.state = DATA;
            nxt.count = '0;
          end
        end
        DATA: begin
          copy_enable[k]   = 1'b1;
          copy_byte[k]     = frame_data;
          if (cur.count != 11'h7ff) nxt.count = cur.count + 1'b1;
          if (frame_last) begin
            if (cur.count + 1'b1 < MIN_DATA) begin
              nxt.state = PAD;
            end else begin
              nxt.state = FCS;
              nxt.count = '0;
            end
          end
        end
        PAD: begin
          copy_enable[k]   = 1'b1;
          nxt.count        = cur.count + 1'b1;
          if (cur.count + 1'b1 == MIN_DATA) begin
            nxt.state = FCS;
            nxt.count = '0;
          end
        end
        FCS: begin
          copy_enable[k] = 1'b1;
          copy_byte[k]   = fcs_byte;
          nxt.count      = cur.count + 1'b1;
          if (cur.count[1:0] == 2'd3) begin
            nxt.state    = GAP;
            nxt.count    = '0;
            copy_sent[k] = 1'b1;
          end
        end
        GAP: begin
          nxt.count = cur.count + 1'b1;
          if (cur.count + 1'b1 == GAP_TIME) nxt.state = IDLE;
        end
        default: nxt.state = IDLE;
      endcase
    end
  end

  // CRC over the data and padding, steered by flags registered from copy 0's
  // next state so that the update starts at flip-flops
  logic crc_clear;
  logic crc_take;
  logic crc_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_clear <= 1'b1;
      crc_take  <= 1'b0;
      crc_data  <= 1'b0;
    end else begin
      crc_clear <= gen_copy[0].nxt.state == IDLE || gen_copy[0].nxt.state == PREAMBLE;
      crc_take  <= gen_copy[0].nxt.state == DATA || gen_copy[0].nxt.state == PAD;
      crc_data  <= gen_copy[0].nxt.state == DATA;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            crc <= '1;
    else if (crc_clear) crc <= '1;
    else if (crc_take)  crc <= crc32_byte(crc, crc_data ? frame_data : 8'h00);
  end

  // register the pins, TX_ER never asserted
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rgmii_data <= '0;
      rgmii_ctl  <= '0;
    end else begin
      rgmii_data <= copy_byte[0];
      rgmii_ctl  <= {2{copy_enable[0]}};
    end
  end

  // Ready is registered from copy 0's next state, so the engine's byte
  // enables start at a flip-flop.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) frame_ready <= 1'b0;
    else     frame_ready <= gen_copy[0].nxt.state == DATA;
  end

  assign frame_sent    = copy_sent[0];
  assign vote_mismatch = |mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_copies;
  assign unused_copies = ^{copy_enable[2:1], copy_byte[2:1], copy_sent[2:1]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
