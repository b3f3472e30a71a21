// Supervisor and register bus fabric
module supervisor
  import eltanin_pkg::*;
  import supervisor_pkg::*;
(
  input  logic                      bus_clk,
  input  logic                      bus_rst,

  // register bus, from the register bridge
  input  logic                      bus_req,
  input  logic                      bus_write,
  input  logic [15:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic                      bus_ack,
  output logic                      bus_err,
  output logic [31:0]               bus_rdata,

  // toggle pairs, in DOMAIN_RESET order
  output logic [TARGETS-1:0][2:0]   target_request,
  output logic [TARGETS-1:0]        target_write,
  output logic [TARGETS-1:0][10:0]  target_address,
  output logic [TARGETS-1:0][31:0]  target_wdata,
  input  logic [TARGETS-1:0][2:0]   target_acknowledge,
  input  logic [TARGETS-1:0][31:0]  target_rdata,

  // other domains
  input  logic                      trace_clk,
  input  logic                      decode_clk,
  input  logic                      sdram_clk,
  input  logic                      eth_tx_clk,
  input  logic                      eth_rx_clk,
  // domain resets, sampled as status bits
  input  logic                      trace_rst,
  input  logic                      decode_rst,
  input  logic                      sdram_rst,
  input  logic                      eth_tx_rst,
  input  logic                      eth_rx_rst,
  output logic [TARGETS-1:0]        domain_reset_request,

  // status, each in its own domain
  input  logic                      pll_a_locked,
  input  logic                      pll_b_locked,
  input  logic                      sdram_self_refresh,
  input  logic                      merge_draining,

  // event pulses, each in its own domain (VOTE_MISMATCH and memory numbering)
  input  logic [DOMAINS-1:0]        vote_mismatch,
  input  logic [15:0]               ecc_corrected,
  input  logic [15:0]               ecc_uncorrectable,

  output logic                      reload_n
);

  // bus cycles without a monitor toggle edge before a clock counts as stopped
  localparam logic [5:0] QUIET_LIMIT = 6'd50;
  // bus cycles from a DOMAIN_RESET write to an eth_tx or eth_rx reset
  localparam logic [11:0] ETH_RESET_DELAY = 12'hFFF;
  // Gray count of each event source, read at least every 400 bus cycles
  localparam int GRAY_BITS = 10;

  localparam logic [1:0] OP_VISIT = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_SCRUB = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [9:0] address;
    logic       bus;
    logic       write;
    logic       clear;
    logic       plus;
    logic       zero;
    logic       drop;
  } op_t;

  // configuration and totals, kept through a bus reset
  typedef struct packed {
    logic [2:0]  hold;
    logic [15:0] steady_time;
    logic [8:0]  log_index;
    logic [5:0]  prescale;
    logic [31:0] uptime;
    logic [31:0] log_count;
  } keep_t;

  typedef struct packed {
    // fabric
    logic                    ack;
    logic                    err;
    logic                    busy;
    logic [2:0]              target;
    logic [TARGETS-1:0]      request_now;
    logic [TARGETS-1:0]      new_mask;
    logic [TARGETS-1:0]      busy_mask;
    logic                    issued;
    logic [7:0]              timer;
    logic [TARGETS-1:0]      request;
    logic [1:0]              error_reason;
    logic [15:0]             error_address;
    // resets
    logic [TARGETS-1:0]      reset_kept;
    logic [TARGETS-1:0][1:0] request_age;
    logic [1:0]              eth_pending;
    logic [1:0][11:0]        eth_timer;
    logic                    trace_held;
    logic [15:0]             steady;
    logic [TARGETS-1:0]      status_last;
    logic [TARGETS-1:0]      stopped;
    logic                    reload;
    // clock monitors, trace then receive
    logic [1:0]              level;
    logic [1:0]              running;
    logic [5:0]              trace_quiet;
    logic [5:0]              rx_quiet;
    // store pipeline
    logic                    sweep;
    logic [5:0]              round;
    logic [TARGETS-1:0][7:0] reset_waiting;
    logic [1:0][3:0]         loss_waiting;
    logic [7:0]              error_waiting;
    logic                    scrub_waiting;
    logic [5:0]              scrub_timer;
    logic                    scrub_due;
    logic [8:0]              scrub_address;
    op_t                     s1;
    op_t                     sr;
    op_t                     s2;
    logic [7:0]              s2_amount;
    logic                    s3_write;
    logic                    s3_scrub;
    logic [9:0]              s3_address;
    logic                    entry;
  } state_t;

  // datapath results of one copy's decisions; copy 0's are used
  typedef struct packed {
    logic [TARGETS-1:0] load;
    logic               rdata_load;
    logic [31:0]        rdata;
    logic               log_capture;
    logic               issue;
    logic [9:0]         read_address;
    logic               advance;
    logic [5:0]         gray_index;
    logic               s3_load;
    logic               entry_load;
    logic               write_enable;
    logic [9:0]         write_address;
    logic               write_entry;
    logic               ecc_corrected;
    logic               ecc_uncorrectable;
  } path_t;

  localparam int KW = $bits(keep_t);
  localparam int SW = $bits(state_t);

  function automatic keep_t keep_reset();
    keep_t value;
    value             = '0;
    value.steady_time = 16'd500;
    return value;
  endfunction

  function automatic state_t state_reset();
    state_t value;
    value             = '0;
    value.status_last = '1;
    value.stopped     = '1;
    value.sweep       = 1'b1;
    return value;
  endfunction

  localparam keep_t  KEEP_RESET  = keep_reset();
  localparam state_t STATE_RESET = state_reset();

  // ---------------------------------------------------------------- input synchronizers

  logic [TARGETS-1:0] domain_rst;
  assign domain_rst = {eth_rx_rst, eth_tx_rst, sdram_rst, decode_rst, trace_rst};

  logic [2:0][TARGETS-1:0] status_sync;
  logic [2:0][TARGETS-1:0] acknowledge_sync;

  // three synchronizers per reset status and acknowledge toggle, voted in each copy
  for (genvar k = 0; k < 3; k++) begin : gen_sync
    for (genvar t = 0; t < TARGETS; t++) begin : gen_target
      sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) status (
        .clk(bus_clk), .rst(bus_rst), .d(domain_rst[t]), .q(status_sync[k][t]));
      sync_bits acknowledge (
        .clk(bus_clk), .rst(bus_rst), .d(target_acknowledge[t][k]), .q(acknowledge_sync[k][t]));
    end
  end

  logic       trace_toggle;
  logic       rx_toggle;
  logic [1:0] toggle_seen;
  logic [3:0] flags_seen;

  clock_divider trace_divider (.clk(trace_clk), .toggle(trace_toggle));
  clock_divider rx_divider (.clk(eth_rx_clk), .toggle(rx_toggle));

  logic [3:0] flags;
  assign flags = {pll_b_locked, pll_a_locked, sdram_self_refresh, merge_draining};

  sync_bits trace_toggle_sync (.clk(bus_clk), .rst(bus_rst), .d(trace_toggle), .q(toggle_seen[0]));
  sync_bits rx_toggle_sync (.clk(bus_clk), .rst(bus_rst), .d(rx_toggle), .q(toggle_seen[1]));

  // PLL B, PLL A, self-refresh, merge drain
  for (genvar i = 0; i < 4; i++) begin : gen_flag
    sync_bits flag_sync (.clk(bus_clk), .rst(bus_rst), .d(flags[i]), .q(flags_seen[i]));
  end

  // ---------------------------------------------------------------- event counts

  logic [DOMAINS-1:0] domain_clk;
  logic [TARGETS-1:0] target_clk;
  assign domain_clk = {eth_rx_clk, eth_tx_clk, bus_clk, sdram_clk, decode_clk, trace_clk};
  assign target_clk = {eth_rx_clk, eth_tx_clk, sdram_clk, decode_clk, trace_clk};

  // Stop the counts of a domain while it is blocked, so that a visit can add
  // whatever count it sees. The level has no reset, because a reset that is
  // asynchronous to the domain's clock could catch a count in mid-step.
  logic [TARGETS-1:0] count_stop;
  logic [TARGETS-1:0] stop_seen;

  for (genvar t = 0; t < TARGETS; t++) begin : gen_stop
    sync_bits stop_sync (.clk(target_clk[t]), .rst(1'b0), .d(count_stop[t]), .q(stop_seen[t]));
  end

  logic                     own_mismatch;
  logic                     log_corrected;
  logic                     log_uncorrectable;
  logic [SOURCES-1:0][GRAY_BITS-1:0] gray_seen;
  logic [SOURCES-1:0]       source_event;

  always_comb begin
    source_event = '0;
    for (int s = 0; s < DOMAINS; s++) source_event[s] = vote_mismatch[s];
    source_event[int'(DOMAIN_BUS)] = vote_mismatch[int'(DOMAIN_BUS)] | own_mismatch;
    for (int m = 0; m < 16; m++) begin
      source_event[8 + m]  = ecc_corrected[m];
      source_event[24 + m] = ecc_uncorrectable[m];
    end
    source_event[8 + 13]  = ecc_corrected[13] | log_corrected;
    source_event[24 + 13] = ecc_uncorrectable[13] | log_uncorrectable;
  end

  // count each source in its domain, synchronize the Gray count
  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    if (s == 6 || s == 7) begin : gen_none
      assign gray_seen[s] = '0;
    end else begin : gen_count
      localparam int D = int'(source_domain(s));
      localparam int T = int'(domain_target(4'(D)));
      logic [GRAY_BITS-1:0] count_gray;
      logic                 hold;

      if (T < TARGETS) begin : gen_held
        assign hold = stop_seen[T];
      end else begin : gen_free
        assign hold = 1'b0;
      end

      event_source #(.WIDTH(GRAY_BITS)) source (
        .clk(domain_clk[D]), .hold(hold), .event_in(source_event[s]), .count_gray(count_gray));

      for (genvar i = 0; i < GRAY_BITS; i++) begin : gen_bit
        sync_bits gray_sync (.clk(bus_clk), .rst(bus_rst), .d(count_gray[i]), .q(gray_seen[s][i]));
      end
    end
  end

  // ---------------------------------------------------------------- store

  logic [71:0] read_word;
  logic        store_write;
  logic [9:0]  store_write_address;
  logic [71:0] store_write_word;
  logic        store_read;
  logic [9:0]  store_read_address;

  supervisor_store store (
    .clk(bus_clk), .write_enable(store_write), .write_address(store_write_address),
    .write_word(store_write_word), .read_enable(store_read), .read_address(store_read_address),
    .read_word(read_word));

  // datapath registers
  logic [TARGETS-1:0]       held_write;
  logic [TARGETS-1:0][10:0] held_address;
  logic [TARGETS-1:0][31:0] held_wdata;
  logic [31:0]              rdata_q;
  // Keep these names, because the netlist check tells the copies' flip-flops
  // from the datapath's by name, and synthesis renames these otherwise.
  (* keep *) logic [31:0]   log_high;
  (* keep *) logic          log_status;
  logic [63:0]              s2_data;
  logic [1:0]               s2_ecc;
  logic [GRAY_BITS-1:0]     s2_gray;
  logic [63:0]              s3_data;
  logic [63:0]              entry_data;

  // ---------------------------------------------------------------- store access of the bus

  // The master holds the address and data of an access until its end, so a
  // store access waiting for its turn takes its decode from this register.
  typedef struct packed {
    logic       write;
    logic       clear;
    logic       log_read;
    logic [5:0] word;
  } access_t;

  access_t held_access;

  always_ff @(posedge bus_clk or posedge bus_rst) begin
    if (bus_rst) begin
      held_access <= '0;
    end else begin
      held_access.write    <= bus_write;
      held_access.clear    <= bus_write && bus_addr[7:6] == 2'b00 && word_clearable(bus_addr[5:0]);
      held_access.log_read <= bus_addr[7:0] == REG_EVENT_LOG_LOW;
      held_access.word     <= bus_addr[7:0] == REG_LOG_SCRUB_PASSES ? WORD_SCRUB_PASSES : bus_addr[5:0];
    end
  end

  // ---------------------------------------------------------------- control copies

  // Three flip-flops that come up 1 from configuration and are 0 from the
  // first bus cycle on. Each resets its own copy of the kept group, so a bus
  // reset leaves that group alone.
  logic [2:0] unconfigured;

  initial unconfigured = 3'b111;

  always_ff @(posedge bus_clk) unconfigured <= 3'b000;

  // S2 results, computed once from copy 0's vote
  logic        entry_made;
  logic [63:0] visit_data;

  logic [2:0][KW-1:0] keep_q;
  logic [2:0][SW-1:0] state_q;
  logic [2:0]         keep_mismatch;
  logic [2:0]         state_mismatch;
  path_t              path [3];
  keep_t              keep_view;
  state_t             state_view;
  logic [TARGETS-1:0] request_view;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    keep_t              kcur;
    keep_t              knxt;
    state_t             cur;
    state_t             nxt;
    logic [TARGETS-1:0] status_seen;
    logic [TARGETS-1:0] acknowledge_seen;

    tmr_reg #(.WIDTH(KW), .RESET_VALUE(KEEP_RESET), .REPORT_MISMATCH(k == 0)) keep (
      .clk(bus_clk), .rst(unconfigured[k]),
      .copy_a(keep_q[(k + 1) % 3]), .copy_b(keep_q[(k + 2) % 3]),
      .load(1'b1), .next(knxt), .q(keep_q[k]), .voted(kcur), .mismatch(keep_mismatch[k]));

    tmr_reg #(.WIDTH(SW), .RESET_VALUE(STATE_RESET), .REPORT_MISMATCH(k == 0)) state (
      .clk(bus_clk), .rst(bus_rst),
      .copy_a(state_q[(k + 1) % 3]), .copy_b(state_q[(k + 2) % 3]),
      .load(1'b1), .next(nxt), .q(state_q[k]), .voted(cur), .mismatch(state_mismatch[k]));

    tmr_vote #(.WIDTH(TARGETS)) status_vote (
      .a(status_sync[0]), .b(status_sync[1]), .c(status_sync[2]), .voted(status_seen));

    tmr_vote #(.WIDTH(TARGETS)) acknowledge_vote (
      .a(acknowledge_sync[0]), .b(acknowledge_sync[1]), .c(acknowledge_sync[2]), .voted(acknowledge_seen));

    // request toggles leave from flip-flops, never from a vote
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    /* verilator lint_on UNUSEDSIGNAL */
    assign own = state_q[k];
    for (genvar t = 0; t < TARGETS; t++) begin : gen_request
      assign target_request[t][k] = own.request[t];
    end

    logic [TARGETS-1:0]      reset_request;
    logic [TARGETS-1:0]      blocked;
    logic [TARGETS-1:0]      reset_shown;
    logic [TARGETS-1:0][1:0] age_now;
    logic [TARGETS-1:0][1:0] age_next;
    logic [LOCAL_EVENTS-1:0] events;
    logic [7:0]              offset;
    logic [2:0]              target;
    logic [TARGETS-1:0]      request_now;
    logic [TARGETS-1:0]      new_mask;
    logic [TARGETS-1:0]      busy_mask;
    logic                    store_access;
    logic                    trace_edge;
    logic                    rx_edge;
    logic                    finish;
    logic                    stall;
    op_t                     candidate;
    logic                    conflict;
    logic                    bus_waiting;
    logic [5:0]              compared;
    logic [1:0]              counter_busy;
    logic [1:0]              log_busy;
    logic [9:0]              entry_address;
    logic                    corrected;
    logic [LOCAL_EVENTS-1:0] taken;
    logic [LOCAL_EVENTS-1:0][7:0] waiting_now;
    logic [LOCAL_EVENTS-1:0][7:0] waiting_next;
    logic                    write_back;
    path_t                   p;

    always_comb begin
      knxt     = kcur;
      nxt      = cur;
      p        = '0;
      events   = '0;
      nxt.ack  = 1'b0;
      nxt.err  = 1'b0;

      // domains held in reset, and the view of the bus
      reset_request = cur.reset_kept | {2'b00, kcur.hold} | {{(TARGETS - 1){1'b0}}, cur.trace_held};
      blocked       = reset_request | status_seen;

      // count microseconds
      if (kcur.prescale == 6'd49) begin
        knxt.prescale = '0;
        knxt.uptime   = kcur.uptime + 32'd1;
      end else begin
        knxt.prescale = kcur.prescale + 6'd1;
      end

      // watch the trace and receive clocks
      trace_edge      = toggle_seen[0] != cur.level[0];
      rx_edge         = toggle_seen[1] != cur.level[1];
      nxt.level       = toggle_seen;
      nxt.trace_quiet = trace_edge ? 6'd0 : (cur.trace_quiet == QUIET_LIMIT - 6'd1 ? cur.trace_quiet
                                                                                   : cur.trace_quiet + 6'd1);
      nxt.rx_quiet    = rx_edge ? 6'd0 : (cur.rx_quiet == QUIET_LIMIT - 6'd1 ? cur.rx_quiet : cur.rx_quiet + 6'd1);
      if (trace_edge) begin
        nxt.running[0] = 1'b1;
      end else if (cur.trace_quiet == QUIET_LIMIT - 6'd2) begin
        nxt.running[0] = 1'b0;
        events[EVENT_TRACE_LOSS] = cur.running[0];
      end
      if (rx_edge) begin
        nxt.running[1] = 1'b1;
      end else if (cur.rx_quiet == QUIET_LIMIT - 6'd2) begin
        nxt.running[1] = 1'b0;
        events[EVENT_RX_LOSS] = cur.running[1];
      end

      // keep every reset request until the domain shows it
      // A hold or a trace loss can end before the sdram handshake lets the
      // reset begin, and the domain would then leave reset before its
      // request toggle is cleared. A status that is high as a request rises
      // can still be the reset just released, so it ends the request only
      // once the request has stood for the synchronizer's two cycles and one
      // more.
      age_now = cur.request_age;
      for (int t = 0; t < TARGETS; t++) begin
        age_next[t]    = !reset_request[t] ? 2'd0 : age_now[t] + 2'(age_now[t] != 2'd3);
        reset_shown[t] = status_seen[t] && age_now[t] == 2'd3;
      end
      nxt.request_age = age_next;
      nxt.reset_kept  = reset_request & ~reset_shown;
      nxt.stopped = blocked;

      // time each eth reset from its own write
      if (cur.eth_pending[0]) begin
        nxt.eth_timer[0] = cur.eth_timer[0] + 12'd1;
        if (cur.eth_timer[0] == ETH_RESET_DELAY) begin
          nxt.reset_kept[TARGET_ETH_TX] = 1'b1;
          nxt.eth_pending[0]       = 1'b0;
        end
      end
      if (cur.eth_pending[1]) begin
        nxt.eth_timer[1] = cur.eth_timer[1] + 12'd1;
        if (cur.eth_timer[1] == ETH_RESET_DELAY) begin
          nxt.reset_kept[TARGET_ETH_RX] = 1'b1;
          nxt.eth_pending[1]       = 1'b0;
        end
      end

      // count every reset of a domain, whatever its cause
      nxt.status_last = status_seen;
      events[EVENT_RESET +: TARGETS] = status_seen & ~cur.status_last;

      // hold the trace domain after a loss until the drain ends and the clock is steady
      if (events[EVENT_TRACE_LOSS]) begin
        nxt.trace_held = 1'b1;
        nxt.steady     = '0;
      end else if (cur.trace_held) begin
        if (!cur.running[0])             nxt.steady = '0;
        else if (cur.steady != 16'hFFFF) nxt.steady = cur.steady + 16'd1;
        if (cur.running[0] && cur.steady >= kcur.steady_time && !flags_seen[0]) nxt.trace_held = 1'b0;
      end

      // decode a new access
      offset       = bus_addr[7:0];
      target       = register_target(bus_addr);
      request_now  = cur.request;
      new_mask     = TARGETS'(1) << target;
      busy_mask    = TARGETS'(1) << cur.target;
      store_access = offset == REG_SCRATCH || offset == REG_EVENT_LOG_LOW || offset == REG_LOG_SCRUB_PASSES ||
                     (offset < 8'h40 && word_clearable(offset[5:0]));

      if (bus_req && !cur.busy) begin
        if (target == TARGET_NONE) begin
          nxt.err          = 1'b1;
          nxt.error_reason = REASON_MISSING;
        end else if (target == TARGET_LOCAL) begin
          if (store_access && (!bus_write || offset != REG_EVENT_LOG_LOW)) begin
            nxt.busy   = 1'b1;
            nxt.target = TARGET_LOCAL;
            nxt.issued = 1'b0;
          end else if (bus_write && offset == REG_RELOAD && !flags_seen[1]) begin
            nxt.err          = 1'b1;
            nxt.error_reason = REASON_REFUSED;
          end else begin
            nxt.ack      = 1'b1;
            p.rdata_load = 1'b1;
            if (bus_write) begin
              case (offset)
                REG_DOMAIN_RESET: begin
                  nxt.reset_kept[2:0] = nxt.reset_kept[2:0] | bus_wdata[2:0];
                  if (bus_wdata[3]) begin
                    nxt.eth_pending[0] = 1'b1;
                    nxt.eth_timer[0]   = '0;
                  end
                  if (bus_wdata[4]) begin
                    nxt.eth_pending[1] = 1'b1;
                    nxt.eth_timer[1]   = '0;
                  end
                end
                REG_DOMAIN_HOLD:       knxt.hold        = bus_wdata[2:0];
                REG_TRACE_STEADY_TIME: knxt.steady_time = bus_wdata[15:0];
                REG_EVENT_LOG_INDEX:   knxt.log_index   = bus_wdata[8:0];
                REG_RELOAD:            if (bus_wdata == RELOAD_KEY) nxt.reload = 1'b1;
                default: ;
              endcase
            end else begin
              case (offset)
                REG_ID:                p.rdata = ID_VALUE;
                REG_VERSION:           p.rdata = VERSION_VALUE;
                REG_UPTIME:            p.rdata = kcur.uptime;
                REG_DOMAIN_HOLD:       p.rdata = {29'd0, kcur.hold};
                REG_DOMAIN_STATUS:     p.rdata = {27'd0, blocked | {cur.eth_pending, 3'b000}};
                REG_CLOCK_STATUS:      p.rdata = {27'd0, flags_seen[1], flags_seen[3], flags_seen[2], cur.running};
                REG_TRACE_STEADY_TIME: p.rdata = {16'd0, kcur.steady_time};
                REG_LAST_BUS_ERROR:    p.rdata = {14'd0, cur.error_reason, cur.error_address};
                REG_EVENT_LOG_COUNT:   p.rdata = kcur.log_count;
                REG_EVENT_LOG_INDEX:   p.rdata = {23'd0, kcur.log_index};
                REG_EVENT_LOG_HIGH:    p.rdata = log_high;
                REG_EVENT_LOG_STATUS:  p.rdata = {31'd0, log_status};
                default:               p.rdata = '0;
              endcase
            end
          end
        end else if ((blocked & new_mask) != '0) begin
          nxt.err          = 1'b1;
          nxt.error_reason = REASON_IN_RESET;
        end else begin
          nxt.busy   = 1'b1;
          nxt.target = target;
          nxt.timer  = '0;
          nxt.issued = 1'b0;
          if ((request_now & new_mask) == (acknowledge_seen & new_mask)) begin
            nxt.request = request_now ^ new_mask;
            nxt.issued  = 1'b1;
            p.load      = new_mask;
          end
        end
      end

      // follow an access in another domain
      if (cur.busy && cur.target != TARGET_LOCAL) begin
        nxt.timer = cur.timer + 8'd1;
        finish    = (request_now & busy_mask) == (acknowledge_seen & busy_mask);
        if ((blocked & busy_mask) != '0) begin
          nxt.busy         = 1'b0;
          nxt.err          = 1'b1;
          nxt.error_reason = REASON_IN_RESET;
        end else if (cur.issued && finish) begin
          nxt.busy     = 1'b0;
          nxt.ack      = 1'b1;
          p.rdata_load = 1'b1;
          p.rdata      = target_rdata[cur.target];
        end else if (!cur.issued && finish) begin
          // a timed-out access has been answered at last, so the fields are free
          nxt.request = request_now ^ busy_mask;
          nxt.issued  = 1'b1;
          p.load      = busy_mask;
        end else if (cur.timer == 8'd254) begin
          nxt.busy         = 1'b0;
          nxt.err          = 1'b1;
          nxt.error_reason = REASON_TIMEOUT;
        end
      end else begin
        finish = 1'b0;
      end

      // clear a request toggle once its domain shows the reset
      // The sdram domain enters reset only after its handshake, and its
      // target would take a toggle cleared before then as a new access.
      nxt.request = nxt.request & ~status_seen;

      // scrub one log word every 64 cycles
      nxt.scrub_timer = cur.scrub_timer + 6'd1;
      if (cur.scrub_timer == 6'd63) nxt.scrub_due = 1'b1;

      // pick the next store access
      // The entry write takes the write port, so a write-back waiting behind
      // it stalls the pipeline for that cycle.
      stall         = cur.entry && cur.s3_write;
      entry_address = {1'b0, kcur.log_count[8:0]};
      candidate     = '0;
      candidate.valid = 1'b1;
      bus_waiting     = !cur.sweep && cur.busy && cur.target == TARGET_LOCAL && !cur.issued;

      // never read a word that is still on its way to the store
      // Only visits write counter words, and only the scrubber and the
      // logger write log words. Every candidate is compared with its own
      // writers in parallel, and the choice below picks one result.
      for (int c = 0; c < 2; c++) begin
        compared = c == 0 ? held_access.word : cur.round;
        counter_busy[c] = (cur.s1.valid && cur.s1.address[9] && cur.s1.address[5:0] == compared) ||
                          (cur.sr.valid && cur.sr.address[9] && cur.sr.address[5:0] == compared) ||
                          (cur.s2.valid && cur.s2.address[9] && cur.s2.address[5:0] == compared) ||
                          (cur.s3_write && cur.s3_address[9] && cur.s3_address[5:0] == compared);
      end
      log_busy[0] = (cur.s3_write && !cur.s3_address[9] && cur.s3_address[8:0] == kcur.log_index) ||
                    (cur.entry && kcur.log_count[8:0] == kcur.log_index);
      log_busy[1] = (cur.s3_write && !cur.s3_address[9] && cur.s3_address[8:0] == cur.scrub_address) ||
                    (cur.entry && kcur.log_count[8:0] == cur.scrub_address);

      if (bus_waiting) begin
        candidate.bus   = 1'b1;
        candidate.write = held_access.write;
        candidate.clear = held_access.clear;
        if (held_access.log_read) begin
          candidate.kind    = OP_READ;
          candidate.address = {1'b0, kcur.log_index};
          conflict          = log_busy[0];
        end else begin
          candidate.address = {4'b1000, held_access.word};
          conflict          = counter_busy[0];
        end
      end else if (!cur.sweep && cur.scrub_due) begin
        candidate.kind    = OP_SCRUB;
        candidate.address = {1'b0, cur.scrub_address};
        conflict          = log_busy[1];
      end else begin
        candidate.address = {4'b1000, cur.round};
        candidate.zero    = cur.sweep && cur.round != REG_SCRATCH[5:0];
        conflict          = counter_busy[1];
      end
      p.advance      = !stall;
      p.issue        = !stall && !conflict;
      p.read_address = candidate.address;
      p.gray_index   = cur.s1.address[5:0];

      if (p.issue) begin
        if (cur.sweep) begin
          nxt.round = cur.round + 6'd1;
          if (cur.round == 6'd63) nxt.sweep = 1'b0;
        end else if (candidate.bus) begin
          nxt.issued = 1'b1;
        end else if (cur.scrub_due) begin
          nxt.scrub_due     = 1'b0;
          nxt.scrub_address = cur.scrub_address + 9'd1;
          events[EVENT_SCRUB_PASS] = cur.scrub_address == 9'd511;
        end else begin
          nxt.round = cur.round + 6'd1;
        end
      end

      corrected  = s2_ecc == ECC_CORRECTED;
      write_back = cur.s2.kind == OP_VISIT ||
                   (cur.s2.kind == OP_SCRUB && corrected && !cur.s2.drop &&
                    !(cur.entry && entry_address == cur.s2.address));

      // take the waiting events of a local word as it enters S2
      waiting_now = {8'(cur.scrub_waiting), cur.error_waiting, 8'(cur.loss_waiting[1]), 8'(cur.loss_waiting[0]),
                     cur.reset_waiting};
      for (int i = 0; i < LOCAL_EVENTS; i++)
        taken[i] = !stall && cur.sr.valid && cur.sr.address[9] && !cur.sr.zero &&
                   cur.sr.address[5:0] == event_word(i);

      // move the pipeline on
      if (!stall) begin
        nxt.s1         = p.issue ? candidate : '0;
        nxt.sr         = cur.s1;
        nxt.sr.drop    = cur.s1.drop || (cur.entry && entry_address == cur.s1.address);
        nxt.s2         = cur.sr;
        nxt.s2.drop    = cur.sr.drop || (cur.entry && entry_address == cur.sr.address);
        nxt.s2_amount  = '0;
        for (int i = 0; i < LOCAL_EVENTS; i++) if (taken[i]) nxt.s2_amount = waiting_now[i];
        nxt.s2.plus    = nxt.s2_amount != 8'd0;
        nxt.s3_write   = cur.s2.valid && write_back;
        nxt.s3_scrub   = cur.s2.kind == OP_SCRUB;
        nxt.s3_address = cur.s2.address;
        nxt.entry      = cur.s2.valid && cur.s2.kind == OP_VISIT && entry_made;
        p.s3_load      = 1'b1;
        p.entry_load   = cur.s2.valid && cur.s2.kind == OP_VISIT && entry_made;
        if (cur.s2.valid) begin
          p.ecc_corrected     = s2_ecc == ECC_CORRECTED;
          p.ecc_uncorrectable = s2_ecc == ECC_UNCORRECTABLE;
          if (cur.s2.bus) begin
            nxt.busy     = 1'b0;
            nxt.ack      = 1'b1;
            p.rdata_load = 1'b1;
            p.rdata      = cur.s2.kind == OP_READ ? s2_data[31:0] : visit_data[31:0];
            p.log_capture = cur.s2.kind == OP_READ;
          end
        end
      end else begin
        nxt.entry   = 1'b0;
        nxt.s1.drop = cur.s1.drop || (entry_address == cur.s1.address);
        nxt.sr.drop = cur.sr.drop || (entry_address == cur.sr.address);
        nxt.s2.drop = cur.s2.drop || (entry_address == cur.s2.address);
        if (cur.s3_scrub && entry_address == cur.s3_address) nxt.s3_write = 1'b0;
      end

      // write the store: the entry first, then the pipeline's word
      if (cur.entry) begin
        p.write_enable  = 1'b1;
        p.write_entry   = 1'b1;
        p.write_address = entry_address;
        knxt.log_count  = kcur.log_count + 32'd1;
      end else if (cur.s3_write) begin
        p.write_enable  = 1'b1;
        p.write_address = cur.s3_address;
      end

      // note each bus error
      if (nxt.err) begin
        nxt.error_address = bus_addr;
        events[EVENT_BUS_ERROR] = 1'b1;
      end

      // count local events until their word next passes
      // Resets and bus errors can come every 3 cycles, and one word can pass
      // only every 5, so each event waits in a count rather than a flag. At
      // most 134 of these come in the 400 cycles allowed between two visits,
      // at most 9 clock losses (50 cycles apart) and one scrub pass.
      for (int i = 0; i < LOCAL_EVENTS; i++)
        waiting_next[i] = (taken[i] ? 8'd0 : waiting_now[i]) + 8'(events[i]);
      nxt.reset_waiting = waiting_next[EVENT_RESET +: TARGETS];
      nxt.loss_waiting  = {waiting_next[EVENT_RX_LOSS][3:0], waiting_next[EVENT_TRACE_LOSS][3:0]};
      nxt.error_waiting = waiting_next[EVENT_BUS_ERROR];
      nxt.scrub_waiting = waiting_next[EVENT_SCRUB_PASS][0];

    end

    assign path[k] = p;

    if (k == 0) begin : gen_view
      assign keep_view    = kcur;
      assign state_view   = cur;
      assign request_view = reset_request;
      assign count_stop   = own.stopped;
    end
  end

  // ---------------------------------------------------------------- datapath from copy 0

  logic [5:0]  s2_word;
  logic [11:0] source;
  logic        gray_word;
  logic [GRAY_BITS:0] delta;
  logic [32:0] count_sum;
  logic [18:0] since_sum;
  logic        since_grows;
  logic [3:0]  window;
  logic [63:0] s3_next;
  logic [63:0] entry_next;

  // fold the counted events into the word at its visit
  always_comb begin
    s2_word   = state_view.s2.address[5:0];
    source    = word_source(s2_word);
    gray_word = s2_word >= 6'h18;
    window    = keep_view.uptime[8:5];
    if (gray_word) delta = {1'b0, s2_gray - s2_data[41:32]};
    else           delta = 11'(state_view.s2_amount);
    count_sum = (state_view.s2.clear ? 33'd0 : {1'b0, s2_data[31:0]}) + 33'(delta);
    since_sum = {1'b0, s2_data[59:42]} + 19'(delta);

    // decide on an entry from compares, not from the sum
    if (gray_word) since_grows = s2_gray != s2_data[41:32];
    else           since_grows = state_view.s2.plus;
    since_grows = since_grows || s2_data[59:42] != 18'd0;

    visit_data = s2_data;
    if (gray_word) visit_data[41:32] = s2_gray;
    visit_data[31:0]  = (count_sum[32] && word_clearable(s2_word)) ? 32'hFFFFFFFF : count_sum[31:0];
    visit_data[59:42] = since_sum[18] ? 18'h3FFFF : since_sum[17:0];
    entry_next = {keep_view.uptime, source, 2'b00, visit_data[59:42]};
    entry_made = 1'b0;
    if (state_view.s2.zero) begin
      visit_data[63:42] = '0;
      visit_data[31:0]  = '0;
    end else if (state_view.s2.bus && state_view.s2.write && s2_word == REG_SCRATCH[5:0]) begin
      visit_data[31:0] = bus_wdata;
    end else if (source[11:8] != 4'd0 && since_grows && (window - s2_data[63:60]) >= 4'd2) begin
      entry_made        = 1'b1;
      visit_data[59:42] = '0;
      visit_data[63:60] = window;
    end

    s3_next = state_view.s2.kind == OP_SCRUB ? s2_data : visit_data;
  end

  path_t decision;
  assign decision = path[0];

  for (genvar t = 0; t < TARGETS; t++) begin : gen_held
    always_ff @(posedge bus_clk or posedge bus_rst) begin
      if (bus_rst) begin
        held_write[t]   <= 1'b0;
        held_address[t] <= '0;
        held_wdata[t]   <= '0;
      end else if (decision.load[t]) begin
        held_write[t]   <= bus_write;
        held_address[t] <= bus_addr[10:0];
        held_wdata[t]   <= bus_wdata;
      end
    end
  end

  always_ff @(posedge bus_clk or posedge bus_rst) begin
    if (bus_rst) begin
      rdata_q    <= '0;
      log_high   <= '0;
      log_status <= 1'b0;
    end else begin
      if (decision.rdata_load) rdata_q <= decision.rdata;
      if (decision.log_capture) begin
        log_high   <= s2_data[63:32];
        log_status <= s2_ecc == ECC_UNCORRECTABLE;
      end
    end
  end

  logic [65:0]                decoded;
  logic [GRAY_BITS-1:0]       gray_binary;
  logic [GRAY_BITS-1:0]       gray_sample;
  logic [71:0]                raw_word;
  logic [63:0][GRAY_BITS-1:0] gray_by_word;

  // Register the word read before the decode, because the block RAM's output
  // delay leaves no room for the decoder in the same cycle. The count of the
  // word's source is sampled with it and converted a cycle later.

  always_comb begin
    gray_by_word = '0;
    for (int s = 0; s < SOURCES; s++) gray_by_word[24 + s] = gray_seen[s];
  end

  always_ff @(posedge bus_clk) begin
    if (decision.advance) begin
      raw_word    <= read_word;
      gray_sample <= gray_by_word[decision.gray_index];
    end
  end

  assign decoded = secded_decode(raw_word);

  always_comb begin
    for (int i = 0; i < GRAY_BITS; i++) gray_binary[i] = ^(gray_sample >> i);
  end

  always_ff @(posedge bus_clk) begin
    if (decision.advance) begin
      s2_data <= decoded[63:0];
      s2_ecc  <= decoded[65:64];
      s2_gray <= gray_binary;
    end
    if (decision.s3_load)    s3_data    <= s3_next;
    if (decision.entry_load) entry_data <= entry_next;
  end

  assign store_read          = decision.advance;
  assign store_read_address  = decision.read_address;
  assign store_write         = decision.write_enable;
  assign store_write_address = decision.write_address;
  // encode at the write port, a cycle after the new value is formed
  logic [63:0] write_data;

  assign write_data          = decision.write_entry ? entry_data : s3_data;
  assign store_write_word    = {secded_encode(write_data), write_data};

  assign log_corrected     = decision.ecc_corrected;
  assign log_uncorrectable = decision.ecc_uncorrectable;
  assign own_mismatch      = |keep_mismatch | |state_mismatch;

  // ---------------------------------------------------------------- outputs

  assign bus_ack              = state_view.ack;
  assign bus_err              = state_view.err;
  assign bus_rdata            = rdata_q;
  assign target_write         = held_write;
  assign target_address       = held_address;
  assign target_wdata         = held_wdata;
  assign domain_reset_request = request_view;
  assign reload_n             = !state_view.reload;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_view;
  assign unused_view = ^{keep_view, state_view, path[1], path[2], decision.issue, source_event[7:6]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
