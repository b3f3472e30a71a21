// Register bridge from eth_tx_clk onto the register bus
module register_bridge #(
  parameter int BUS_TIMEOUT  = 1024,  // bus cycles for an access
  parameter int HOST_TIMEOUT = 4096   // eth_tx cycles for the whole round trip
) (
  // host side
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_ready,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // register bus
  input  logic        bus_clk,
  input  logic        bus_rst,       // the bus domain's own reset
  input  logic        bus_pair_rst,  // joint reset of the toggle pair
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_ack,
  input  logic        bus_err,

  output logic        vote_mismatch
);

  // Both resets reach both toggles, so they are cleared together and a
  // request left over from before a reset is never issued. An access open on
  // the bus is followed to its end through a reset of the host side alone,
  // because the bus finishes it from fields that must not change. Its answer
  // is then dropped.

  localparam logic [1:0] HOST_IDLE  = 2'd0;
  localparam logic [1:0] HOST_WAIT  = 2'd1;
  localparam logic [1:0] HOST_STALE = 2'd2;

  localparam int HW = $clog2(HOST_TIMEOUT);
  localparam int BW = $clog2(BUS_TIMEOUT);

  typedef struct packed {
    logic [1:0]    state;
    logic          request;
    logic [HW-1:0] timer;
  } host_t;

  // bus side, in the pair's reset
  typedef struct packed {
    logic busy;
    logic acknowledge;
  } pair_t;

  // bus side, in the bus domain's reset only
  typedef struct packed {
    logic          open;
    logic [BW-1:0] timer;
  } bus_t;

  localparam int HSW = $bits(host_t);
  localparam int PSW = $bits(pair_t);
  localparam int BSW = $bits(bus_t);

  logic [2:0][HSW-1:0] host_q;
  logic [2:0][PSW-1:0] pair_q;
  logic [2:0][BSW-1:0] bus_q;
  logic [2:0]          host_mismatch;
  logic [2:0]          pair_mismatch;
  logic [2:0]          bus_mismatch;
  logic [2:0]          request_copy;
  logic [2:0]          acknowledge_copy;
  logic [2:0]          request_seen;
  logic [2:0]          acknowledge_seen;

  // request fields held from before the toggle until the acknowledgement
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;

  // reply held from before the acknowledge toggle until the next request
  logic        reply_error;
  logic [31:0] reply_rdata;

  for (genvar k = 0; k < 3; k++) begin : gen_sync
    sync_bits to_bus (.clk(bus_clk), .rst(bus_pair_rst), .d(request_copy[k]), .q(request_seen[k]));
    sync_bits to_host (.clk(host_clk), .rst(host_rst), .d(acknowledge_copy[k]), .q(acknowledge_seen[k]));
  end

  // host side
  logic [2:0] copy_ready;
  logic [2:0] copy_done;
  logic [2:0] copy_timed_out;
  logic [2:0] copy_issue;

  for (genvar k = 0; k < 3; k++) begin : gen_host_copy
    host_t cur;
    host_t nxt;
    logic  acknowledged;

    tmr_reg #(.WIDTH(HSW), .REPORT_MISMATCH(k == 0)) copy (
      .clk(host_clk), .rst(host_rst),
      .copy_a(host_q[(k + 1) % 3]), .copy_b(host_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(host_q[k]), .voted(cur), .mismatch(host_mismatch[k]));

    tmr_vote acknowledge_vote (
      .a(acknowledge_seen[0]), .b(acknowledge_seen[1]), .c(acknowledge_seen[2]), .voted(acknowledged));

    assign request_copy[k] = cur.request;
    assign copy_ready[k]   = cur.state == HOST_IDLE;

    always_comb begin
      nxt               = cur;
      copy_done[k]      = 1'b0;
      copy_timed_out[k] = 1'b0;
      copy_issue[k]     = 1'b0;
      case (cur.state)
        HOST_IDLE: begin
          if (access_start) begin
            copy_issue[k] = 1'b1;
            nxt.state     = HOST_WAIT;
            nxt.request   = !cur.request;
            nxt.timer     = '0;
          end
        end
        HOST_WAIT: begin
          nxt.timer = cur.timer + 1'b1;
          if (acknowledged == cur.request) begin
            nxt.state    = HOST_IDLE;
            copy_done[k] = 1'b1;
          end else if (cur.timer == HW'(HOST_TIMEOUT - 1)) begin
            nxt.state         = HOST_STALE;
            copy_done[k]      = 1'b1;
            copy_timed_out[k] = 1'b1;
          end
        end
        HOST_STALE: if (acknowledged == cur.request) nxt.state = HOST_IDLE;
        default: nxt.state = HOST_IDLE;
      endcase
    end
  end

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      held_write   <= 1'b0;
      held_address <= '0;
      held_wdata   <= '0;
    end else if (copy_issue[0]) begin
      held_write   <= access_write;
      held_address <= access_address;
      held_wdata   <= access_wdata;
    end
  end

  // An access started while this side is in reset or still waits for a
  // timed-out reply ends at once with an error.
  assign access_ready = copy_ready[0] && !host_rst;
  assign access_done  = copy_done[0] || (access_start && !access_ready);
  assign access_error = copy_done[0] ? copy_timed_out[0] || reply_error : 1'b1;
  assign access_rdata = reply_rdata;

  // bus side
  logic [2:0] copy_request;
  logic [2:0] copy_finish;
  logic [2:0] copy_bus_timed_out;
  logic [2:0] copy_take;

  for (genvar k = 0; k < 3; k++) begin : gen_bus_copy
    pair_t pcur;
    pair_t pnxt;
    bus_t  cur;
    bus_t  nxt;
    logic  requested;
    logic  answered;

    tmr_reg #(.WIDTH(PSW), .REPORT_MISMATCH(k == 0)) pair_copy (
      .clk(bus_clk), .rst(bus_pair_rst),
      .copy_a(pair_q[(k + 1) % 3]), .copy_b(pair_q[(k + 2) % 3]),
      .load(1'b1), .next(pnxt), .q(pair_q[k]), .voted(pcur), .mismatch(pair_mismatch[k]));

    tmr_reg #(.WIDTH(BSW), .REPORT_MISMATCH(k == 0)) copy (
      .clk(bus_clk), .rst(bus_rst),
      .copy_a(bus_q[(k + 1) % 3]), .copy_b(bus_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(bus_q[k]), .voted(cur), .mismatch(bus_mismatch[k]));

    tmr_vote request_vote (
      .a(request_seen[0]), .b(request_seen[1]), .c(request_seen[2]), .voted(requested));

    assign acknowledge_copy[k] = pcur.acknowledge;
    assign answered            = bus_ack || bus_err || cur.timer == BW'(BUS_TIMEOUT - 1);

    // Start only once the bus has ended the last access, which may be one
    // from before a pair reset. Such an access has lost its busy flag, so
    // its answer leaves the acknowledge toggle and the reply alone.
    always_comb begin
      pnxt                  = pcur;
      nxt                   = cur;
      copy_request[k]       = 1'b0;
      copy_finish[k]        = 1'b0;
      copy_bus_timed_out[k] = 1'b0;
      if (!cur.open) begin
        if (requested != pcur.acknowledge) begin
          copy_request[k] = 1'b1;
          pnxt.busy       = 1'b1;
          nxt.open        = 1'b1;
          nxt.timer       = '0;
        end
      end else begin
        nxt.timer = cur.timer + 1'b1;
        if (answered) begin
          nxt.open = 1'b0;
          if (pcur.busy) begin
            copy_finish[k]        = 1'b1;
            copy_bus_timed_out[k] = !bus_ack && !bus_err;
            pnxt.busy             = 1'b0;
            pnxt.acknowledge      = !pcur.acknowledge;
          end
        end
      end
      copy_take[k] = !nxt.open;
    end
  end

  always_ff @(posedge bus_clk or posedge bus_pair_rst) begin
    if (bus_pair_rst) begin
      reply_error <= 1'b0;
      reply_rdata <= '0;
    end else if (copy_finish[0]) begin
      reply_error <= copy_bus_timed_out[0] || bus_err;
      reply_rdata <= bus_rdata;
    end
  end

  // Take the request fields into bus_clk while no access is open and hold
  // them until the bus ends the access, through any reset of the host side.
  // The host side holds them from before its request toggle, so they are
  // stable by the cycle that issues bus_req.
  always_ff @(posedge bus_clk or posedge bus_rst) begin
    if (bus_rst) begin
      bus_write <= 1'b0;
      bus_addr  <= '0;
      bus_wdata <= '0;
    end else if (copy_take[0]) begin
      bus_write <= held_write;
      bus_addr  <= held_address;
      bus_wdata <= held_wdata;
    end
  end

  assign bus_req = copy_request[0];

  assign vote_mismatch = |host_mismatch | |pair_mismatch | |bus_mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_copies;
  assign unused_copies = ^{copy_ready[2:1], copy_done[2:1], copy_timed_out[2:1], copy_issue[2:1],
                           copy_request[2:1], copy_finish[2:1], copy_bus_timed_out[2:1], copy_take[2:1]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
