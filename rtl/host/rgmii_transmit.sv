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
  output logic       frame_ready_next,

  // ODDRX1F inputs: [3:0] rising edge, [7:4] falling edge
  output logic [7:0] rgmii_data,
  output logic [1:0] rgmii_ctl,

  output logic       frame_sent,
  output logic       vote_mismatch
);

  // states, one hot: each name is the index of its state bit
  localparam int IDLE     = 0;
  localparam int PREAMBLE = 1;
  localparam int DATA     = 2;
  localparam int PAD      = 3;
  localparam int FCS      = 4;
  localparam int GAP      = 5;

  function automatic logic [5:0] enter(input int state);
    return 6'(1) << state;
  endfunction

  // 60 bytes before the check sequence, 12 byte times of gap
  localparam logic [5:0]  MIN_DATA = 6'd60;
  localparam logic [3:0]  GAP_LAST = 4'd11;

  // Every state counts from zero, and DATA and PAD count on together.
  // reached is set from the sixtieth byte on and stays set, so the six-bit
  // count may wrap in a long frame. preamble_last marks the preamble's
  // eighth byte, a cycle ahead, so that the engine's byte enable, which
  // follows the next DATA bit, does not wait for the count.
  typedef struct packed {
    logic [5:0]  state;
    logic [5:0]  count;
    logic        reached;
    logic        preamble_last;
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

    tmr_reg #(.WIDTH(W), .RESET_VALUE({6'd1, 6'd0, 1'b0, 1'b0}), .REPORT_MISMATCH(k == 0)) copy (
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

    // The next state is written out bit by bit, so each bit is a sum of a
    // few terms instead of a priority chain over the states.
    logic preamble_end;
    logic data_end;
    logic pad_end;
    logic fcs_end;
    logic gap_end;
    logic restart;

    assign preamble_end = cur.preamble_last;
    assign data_end     = cur.state[DATA] && frame_last;
    assign pad_end      = cur.state[PAD] && cur.reached;
    assign fcs_end      = cur.state[FCS] && cur.count[1:0] == 2'd3;
    assign gap_end      = cur.state[GAP] && cur.count[3:0] == GAP_LAST;
    assign restart      = cur.state[IDLE] || preamble_end || (data_end && cur.reached) || pad_end || fcs_end;

    always_comb begin
      nxt.state[IDLE]     = (cur.state[IDLE] && !frame_valid) || gap_end;
      nxt.state[PREAMBLE] = (cur.state[IDLE] && frame_valid) || (cur.state[PREAMBLE] && !preamble_end);
      nxt.state[DATA]     = preamble_end || (cur.state[DATA] && !frame_last);
      nxt.state[PAD]      = (data_end || cur.state[PAD]) && !cur.reached;
      nxt.state[FCS]      = (data_end && cur.reached) || pad_end || (cur.state[FCS] && !fcs_end);
      nxt.state[GAP]      = fcs_end || (cur.state[GAP] && !gap_end);
      nxt.count           = restart ? 6'd0 : cur.count + 1'b1;
      nxt.reached         = !cur.state[IDLE] && (cur.reached
                            || ((cur.state[DATA] || cur.state[PAD]) && cur.count == MIN_DATA - 6'd2));
      nxt.preamble_last   = cur.state[PREAMBLE] && cur.count[2:0] == 3'd6;

      copy_enable[k] = cur.state[PREAMBLE] || cur.state[DATA] || cur.state[PAD] || cur.state[FCS];
      copy_sent[k]   = fcs_end;
      unique case (1'b1)
        cur.state[PREAMBLE]: copy_byte[k] = cur.preamble_last ? 8'hd5 : 8'h55;
        cur.state[DATA]:     copy_byte[k] = frame_data;
        cur.state[FCS]:      copy_byte[k] = fcs_byte;
        default:             copy_byte[k] = 8'h00;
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
      crc_clear <= gen_copy[0].nxt.state[IDLE] || gen_copy[0].nxt.state[PREAMBLE];
      crc_take  <= gen_copy[0].nxt.state[DATA] || gen_copy[0].nxt.state[PAD];
      crc_data  <= gen_copy[0].nxt.state[DATA];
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
  // enables start at a flip-flop. The next state also goes to the engine,
  // which registers its byte enable from it.
  assign frame_ready_next = gen_copy[0].nxt.state[DATA];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) frame_ready <= 1'b0;
    else     frame_ready <= frame_ready_next;
  end

  assign frame_sent    = copy_sent[0];
  assign vote_mismatch = |mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_copies;
  assign unused_copies = ^{copy_enable[2:1], copy_byte[2:1], copy_sent[2:1]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
