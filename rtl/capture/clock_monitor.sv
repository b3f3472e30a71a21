// Trace clock-loss monitor
module clock_monitor (
  input  logic        decode_clk,
  input  logic        decode_rst,
  input  logic [2:0]  toggle,
  input  logic [15:0] steady_toggles,
  output logic [2:0]  lost,
  output logic        clock_lost,
  output logic        trace_reset_request,
  output logic [15:0] loss_count,
  output logic        vote_mismatch
);

  // The worst case is a stop just after a toggle edge. That edge reaches the
  // edge register within 4 decode cycles through the synchronizer, and the trip
  // follows 60 cycles later, so (4 + 60) x 13.33 ns = 0.85 us.
  localparam logic [5:0] QUIET_LIMIT = 6'd60;

  typedef struct packed {
    logic        lost;
    logic        level;
    logic [5:0]  quiet;
    logic [15:0] steady;
    logic [15:0] loss_count;
  } state_t;

  localparam int W = $bits(state_t);

  // synchronize each toggle copy on its own
  logic [2:0] level_sync;

  for (genvar k = 0; k < 3; k++) begin : gen_sync
    sync_bits #(.WIDTH(1)) toggle_sync (
      .clk(decode_clk), .rst(decode_rst), .d(toggle[k]), .q(level_sync[k]));
  end

  logic [2:0][W-1:0] copy_q;
  // only some fields are reported
  /* verilator lint_off UNUSEDSIGNAL */
  state_t            status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]        mismatch;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    state_t cur;
    state_t nxt;
    logic   level;
    logic   edge_seen;
    logic   quiet_reached;

    tmr_reg #(.WIDTH(W), .REPORT_MISMATCH(k == 0)) copy (
      .clk(decode_clk), .rst(decode_rst),
      .copy_a(copy_q[(k + 1) % 3]), .copy_b(copy_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(copy_q[k]), .voted(cur), .mismatch(mismatch[k]));

    tmr_vote #(.WIDTH(1)) level_vote (
      .a(level_sync[0]), .b(level_sync[1]), .c(level_sync[2]), .voted(level));

    always_comb begin
      nxt           = cur;
      edge_seen     = level != cur.level;
      quiet_reached = cur.quiet == QUIET_LIMIT - 6'd1;
      nxt.level     = level;
      nxt.quiet     = edge_seen ? 6'd0 : cur.quiet + 6'(!quiet_reached);

      // Count trips and toggles with the enable as carry in, so that neither
      // counter needs a hold multiplexer. Sixty quiet cycles restart the
      // toggle count in either state.
      nxt.loss_count = cur.loss_count
                     + 16'(!cur.lost && !edge_seen && quiet_reached && cur.loss_count != 16'hffff);
      if (!edge_seen && quiet_reached) nxt.steady = '0;
      else nxt.steady = cur.steady + 16'(cur.lost && edge_seen && cur.steady != 16'hffff);

      if (!cur.lost) begin
        // trip after sixty cycles without an edge
        if (!edge_seen && quiet_reached) nxt.lost = 1'b1;
      end else begin
        // leave once the clock has been steady long enough
        if (cur.steady != 16'd0 && cur.steady >= steady_toggles) begin
          nxt.lost  = 1'b0;
          nxt.quiet = '0;
        end
      end
    end

    if (k == 0) begin : gen_status
      assign status = cur;
    end
    assign lost[k]  = cur.lost;
  end

  // register the reset request so that it never glitches
  always_ff @(posedge decode_clk or posedge decode_rst) begin
    if (decode_rst) trace_reset_request <= 1'b0;
    else            trace_reset_request <= status.lost;
  end

  assign clock_lost    = status.lost;
  assign loss_count    = status.loss_count;
  assign vote_mismatch = |mismatch;

endmodule
