// RGMII receive MAC
module rgmii_receive
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // IDDRX1F outputs: [3:0] rising edge, [7:4] falling edge
  input  logic [7:0]  rgmii_data,
  input  logic [1:0]  rgmii_ctl,

  // frame FIFO write side
  output logic        fifo_open,
  output logic        fifo_write,
  output logic [7:0]  fifo_data,
  output logic [4:0]  fifo_check,
  output logic        fifo_commit,
  output logic [15:0] fifo_length,
  input  logic        fifo_ready,

  // events
  output logic        frame_good,
  output logic        frame_bad_fcs,
  output logic        frame_overflow,
  output logic        vote_mismatch
);

  // states, one hot: each name is the index of its state bit
  localparam int IDLE     = 0;
  localparam int PREAMBLE = 1;
  localparam int DATA     = 2;
  localparam int DISCARD  = 3;
  localparam int SETTLE   = 4;
  localparam int FINISH   = 5;

  function automatic logic [5:0] enter(input int state);
    return 6'(1) << state;
  endfunction

  localparam logic [31:0] CRC_RESIDUE = 32'hdebb20e3;
  localparam int          MIN_FRAME   = 64;

  // The count starts from zero with every frame, so filled and long_enough
  // are set the first time its low bits reach 3 and MIN_FRAME - 1.
  typedef struct packed {
    logic [5:0]  state;
    logic [11:0] count;
    logic        overflow;
    logic        error;
    logic        filled;
    logic        long_enough;
    logic [1:0]  preamble;
    logic        preamble_done;
  } receive_t;

  localparam int W = $bits(receive_t);

  // register the IDDR outputs
  logic [7:0] in_byte;
  logic       in_valid;
  logic       in_error;
  logic       in_preamble;
  logic       in_sfd;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_byte     <= '0;
      in_valid    <= 1'b0;
      in_error    <= 1'b0;
      in_preamble <= 1'b0;
      in_sfd      <= 1'b0;
    end else begin
      in_byte     <= rgmii_data;
      in_valid    <= rgmii_ctl[0];
      in_error    <= rgmii_ctl[0] ^ rgmii_ctl[1];
      in_preamble <= rgmii_data == 8'h55;
      in_sfd      <= rgmii_data == 8'hd5;
    end
  end

  // delay line that keeps the check sequence out of the FIFO, and the CRC
  logic [3:0][7:0] delay;
  logic [31:0]     crc;
  logic            crc_match;

  logic [2:0][W-1:0] q;
  logic [2:0]        mismatch;
  logic [2:0]        copy_open;
  logic [2:0]        copy_write;
  logic [2:0]        copy_commit;
  logic [2:0]        copy_good;
  logic [2:0]        copy_bad;
  logic [2:0]        copy_overflow;
  logic [2:0]        copy_shift;
  logic [2:0][15:0]  copy_length;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    receive_t cur;
    receive_t nxt;
    logic     ends_good;

    tmr_reg #(.WIDTH(W), .RESET_VALUE(W'(1) << (W - 6)), .REPORT_MISMATCH(k == 0)) copy (
      .clk(clk), .rst(rst),
      .copy_a(q[(k + 1) % 3]), .copy_b(q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(q[k]), .voted(cur), .mismatch(mismatch[k]));

    assign ends_good = crc_match && !cur.error && !cur.overflow && cur.long_enough;

    always_comb begin
      nxt              = cur;
      copy_open[k]     = 1'b0;
      copy_write[k]    = 1'b0;
      copy_commit[k]   = 1'b0;
      copy_good[k]     = 1'b0;
      copy_bad[k]      = 1'b0;
      copy_overflow[k] = 1'b0;
      copy_shift[k]    = 1'b0;
      copy_length[k]   = {4'd0, cur.count - 12'd4};
      unique case (1'b1)
        cur.state[IDLE]: begin
          nxt.preamble      = 2'd1;
          nxt.preamble_done = 1'b0;
          if (in_valid) nxt.state = in_preamble ? enter(PREAMBLE) : enter(DISCARD);
        end
        // The SFD is taken after three preamble bytes at least, so the FIFO
        // has finished the previous commit when the next frame opens.
        cur.state[PREAMBLE]: begin
          if (!in_valid) begin
            nxt.state = enter(IDLE);
          end else if (in_sfd && cur.preamble_done) begin
            nxt.state       = enter(DATA);
            nxt.count       = '0;
            nxt.overflow    = 1'b0;
            nxt.error       = in_error;
            nxt.filled      = 1'b0;
            nxt.long_enough = 1'b0;
            copy_open[k] = 1'b1;
          end else if (in_preamble) begin
            if (!cur.preamble_done) nxt.preamble = cur.preamble + 1'b1;
            if (cur.preamble == 2'd2) nxt.preamble_done = 1'b1;
          end else begin
            nxt.state = enter(DISCARD);
          end
        end
        cur.state[DATA]: begin
          if (in_valid) begin
            copy_shift[k] = 1'b1;
            // A frame long enough to wrap the count has overflowed the FIFO.
            nxt.count = cur.count + 1'b1;
            if (cur.count[1:0] == 2'd3) nxt.filled = 1'b1;
            if (cur.count[5:0] == 6'(MIN_FRAME - 1)) nxt.long_enough = 1'b1;
            if (in_error) nxt.error = 1'b1;
            if (cur.filled) begin
              if (fifo_ready) copy_write[k] = 1'b1;
              else            nxt.overflow  = 1'b1;
            end
          end else begin
            nxt.state = enter(SETTLE);
          end
        end
        // wait for the last byte to pass the CRC register
        cur.state[SETTLE]: nxt.state = enter(FINISH);
        // judge the frame on the registered CRC match
        cur.state[FINISH]: begin
          nxt.state        = enter(IDLE);
          copy_commit[k]   = ends_good;
          copy_good[k]     = ends_good;
          copy_overflow[k] = cur.overflow;
          copy_bad[k]      = !ends_good && !cur.overflow;
        end
        cur.state[DISCARD]: if (!in_valid) nxt.state = enter(IDLE);
        default: nxt.state = enter(IDLE);
      endcase
    end
  end

  // The CRC takes each byte a cycle after the decision, so its update starts
  // at a flip-flop. The frame is judged two cycles after its last byte.
  logic       crc_clear;
  logic       crc_take;
  logic [7:0] crc_byte;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_clear <= 1'b0;
      crc_take  <= 1'b0;
    end else begin
      crc_clear <= copy_open[0];
      crc_take  <= copy_shift[0];
    end
  end

  always_ff @(posedge clk) begin
    crc_byte <= in_byte;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay     <= '0;
      crc       <= '1;
      crc_match <= 1'b0;
    end else begin
      crc_match <= crc == CRC_RESIDUE;
      if (copy_shift[0]) delay <= {delay[2:0], in_byte};
      if (crc_clear)     crc <= '1;
      else if (crc_take) crc <= crc32_byte(crc, crc_byte);
    end
  end

  // FIFO commands leave through a register; the FIFO keeps a word of room
  // in hand for the write in flight
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_open   <= 1'b0;
      fifo_write  <= 1'b0;
      fifo_commit <= 1'b0;
    end else begin
      fifo_open   <= copy_open[0];
      fifo_write  <= copy_write[0];
      fifo_commit <= copy_commit[0];
    end
  end

  always_ff @(posedge clk) begin
    fifo_data   <= delay[3];
    fifo_check  <= byte_check(delay[3]);
    fifo_length <= copy_length[0];
  end

  assign frame_good     = copy_good[0];
  assign frame_bad_fcs  = copy_bad[0];
  assign frame_overflow = copy_overflow[0];
  assign vote_mismatch  = |mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_copies;
  assign unused_copies = ^{copy_open[2:1], copy_write[2:1], copy_commit[2:1], copy_good[2:1], copy_bad[2:1],
                           copy_overflow[2:1], copy_shift[2:1], copy_length[2:1]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
