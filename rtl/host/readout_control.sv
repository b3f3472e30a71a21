// Block read request and cut notice between eth_tx_clk and sdram_clk
module readout_control (
  // host side
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        start,
  input  logic [24:0] offset,
  input  logic [25:0] count,
  output logic        busy,
  output logic        cut,

  // SDRAM side
  input  logic        sdram_clk,
  input  logic        sdram_rst,       // the sdram domain's own reset
  input  logic        sdram_pair_rst,  // joint reset of the request
  output logic        readout_start,
  output logic [24:0] readout_offset,
  output logic [25:0] readout_count,
  input  logic        readout_cut,
  input  logic [2:0]  fifo_clear,

  output logic        vote_mismatch
);

  // host side: request toggle and the cut notice last seen
  logic [2:0][1:0] host_q;
  logic [2:0]      host_mismatch;
  logic [2:0]      request_copy;
  logic [2:0]      acknowledge_seen;
  logic [2:0]      cut_seen;
  logic [2:0]      copy_busy;
  logic [2:0]      copy_cut;
  logic [2:0]      cut_taken;

  // SDRAM side: acknowledge toggle, cut toggle, start and a held cut
  logic [2:0][4:0] sdram_q;
  logic [2:0]      sdram_mismatch;
  logic [2:0]      request_seen;
  logic [2:0]      taken_seen;
  logic [2:0]      acknowledge_copy;
  logic [2:0]      cut_copy;
  logic [2:0]      copy_start;

  // offset and count held from before the toggle until the acknowledgement
  logic [24:0] held_offset;
  logic [25:0] held_count;

  for (genvar k = 0; k < 3; k++) begin : gen_sync
    sync_bits #(.WIDTH(2)) to_sdram (.clk(sdram_clk), .rst(sdram_pair_rst), .d({cut_taken[k], request_copy[k]}),
                                     .q({taken_seen[k], request_seen[k]}));
    sync_bits #(.WIDTH(2)) to_host (.clk(host_clk), .rst(host_rst), .d({cut_copy[k], acknowledge_copy[k]}),
                                    .q({cut_seen[k], acknowledge_seen[k]}));
  end

  for (genvar k = 0; k < 3; k++) begin : gen_host_copy
    logic [1:0] cur;
    logic [1:0] nxt;
    logic       acknowledged;
    logic       cut_level;

    tmr_reg #(.WIDTH(2), .REPORT_MISMATCH(k == 0)) copy (
      .clk(host_clk), .rst(host_rst),
      .copy_a(host_q[(k + 1) % 3]), .copy_b(host_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(host_q[k]), .voted(cur), .mismatch(host_mismatch[k]));

    tmr_vote acknowledge_vote (
      .a(acknowledge_seen[0]), .b(acknowledge_seen[1]), .c(acknowledge_seen[2]), .voted(acknowledged));
    tmr_vote cut_vote (.a(cut_seen[0]), .b(cut_seen[1]), .c(cut_seen[2]), .voted(cut_level));

    // [0] request toggle, [1] cut toggle taken
    assign request_copy[k] = cur[0];
    assign cut_taken[k]    = cur[1];
    assign copy_busy[k]    = cur[0] != acknowledged;
    assign copy_cut[k]     = cur[1] != cut_level;
    assign nxt             = {cut_level, cur[0] ^ (start && !copy_busy[k])};
  end

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      held_offset <= '0;
      held_count  <= '0;
    end else if (start && !copy_busy[0]) begin
      held_offset <= offset;
      held_count  <= count;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_sdram_copy
    logic [4:0] cur;
    logic [4:0] nxt;
    logic       requested;
    logic       taken;
    logic       pending;
    logic       outstanding;
    logic       cut_new;
    logic       cut_due;
    logic       cut_send;

    tmr_reg #(.WIDTH(5), .REPORT_MISMATCH(k == 0)) copy (
      .clk(sdram_clk), .rst(sdram_pair_rst),
      .copy_a(sdram_q[(k + 1) % 3]), .copy_b(sdram_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(sdram_q[k]), .voted(cur), .mismatch(sdram_mismatch[k]));

    tmr_vote request_vote (.a(request_seen[0]), .b(request_seen[1]), .c(request_seen[2]), .voted(requested));
    tmr_vote taken_vote (.a(taken_seen[0]), .b(taken_seen[1]), .c(taken_seen[2]), .voted(taken));

    // [0] acknowledge toggle, [1] cut toggle, [2] acknowledged a cycle ago,
    // [3] readout_start, [4] cut held
    assign acknowledge_copy[k] = cur[0];
    assign cut_copy[k]         = cur[1];
    assign pending             = requested != cur[0];
    assign outstanding         = cur[1] != taken;

    // Take a request only once the readout FIFO's write side is in its joint
    // reset. The request toggle gets here a clock ahead of the FIFO's reset,
    // and a word written in that gap would be cleared with the old ones. The
    // acknowledgement also waits until the host side has taken the last cut,
    // so a cut of the old read always reaches the host before it.
    assign copy_start[k] = pending && fifo_clear[k] && !outstanding;

    // A cut while a request is pending, or up to the cycle of readout_start,
    // ends the old read and is dropped. A cut of the new read is held until
    // the FIFO runs again, which happens only after the host side has seen
    // the acknowledgement.
    assign cut_new  = readout_cut && !pending && !cur[2] && !cur[3];
    assign cut_due  = cut_new || cur[4];
    assign cut_send = cut_due && !fifo_clear[k] && !outstanding;
    assign nxt      = {cut_due && !cut_send && !pending, cur[2], copy_start[k], cur[1] ^ cut_send,
                       copy_start[k] ? requested : cur[0]};
  end

  // Load the offset and count for the capture unit a cycle after the
  // acknowledgement, so that their 51 enables start at the copies' vote, and
  // raise readout_start with them. Only the sdram domain's own reset clears
  // them, because the capture unit goes on with its read through an eth_tx
  // reset.
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      readout_offset <= '0;
      readout_count  <= '0;
    end else if (gen_sdram_copy[0].cur[2]) begin
      readout_offset <= held_offset;
      readout_count  <= held_count;
    end
  end

  // Busy and cut leave through registers, so the engine's next state
  // starts at flip-flops. Busy rises with the request toggle and falls a
  // cycle after the acknowledgement, and the cut notice is a cycle late. A
  // cut seen as a request starts or while it is on its way belongs to the
  // read that the request replaces, so it is dropped.
  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      busy <= 1'b0;
      cut  <= 1'b0;
    end else begin
      busy <= gen_host_copy[0].nxt[0] != gen_host_copy[0].acknowledged;
      cut  <= copy_cut[0] && !busy && !start;
    end
  end

  assign readout_start = gen_sdram_copy[0].cur[3];
  assign vote_mismatch = |host_mismatch | |sdram_mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_copies;
  assign unused_copies = ^{copy_busy[2:1], copy_cut[2:1], copy_start[2:1]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
