// Supervisor unit testbench
`timescale 1ns / 1ps

// register block of one unit, answering after a set number of its cycles
module unit_model #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  int          delay
);

  logic [31:0] memory [32];
  int          accesses = 0;
  int          writes   = 0;
  logic [10:0] last_address = '0;
  int          countdown;
  logic        waiting;

  initial for (int i = 0; i < 32; i++) memory[i] = {8'(UNIT), 8'hA5, 11'(i), 5'd0};

  // take the access at once, acknowledge later
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      waiting   <= 1'b0;
      countdown <= 0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req) begin
        accesses     = accesses + 1;
        last_address = reg_addr;
        if (reg_write) begin
          memory[reg_addr[4:0]] <= reg_wdata;
          writes = writes + 1;
        end
        reg_rdata <= memory[reg_addr[4:0]];
        countdown <= delay;
        waiting   <= 1'b1;
      end else if (waiting) begin
        if (countdown == 0) begin
          reg_ack <= 1'b1;
          waiting <= 1'b0;
        end else begin
          countdown <= countdown - 1;
        end
      end
    end
  end

endmodule

module tb_supervisor;
  import eltanin_pkg::*;
  import supervisor_pkg::*;

  // ---------------------------------------------------------------- clocks

  logic bus_clk    = 1'b0;
  logic trace_clk  = 1'b0;
  logic decode_clk = 1'b0;
  logic sdram_clk  = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic eth_rx_clk = 1'b0;
  bit   trace_run  = 1'b1;
  bit   decode_run = 1'b1;
  bit   rx_run     = 1'b1;

  always #10 bus_clk = ~bus_clk;
  always #5 if (trace_run) trace_clk = ~trace_clk;
  always #6.667 if (decode_run) decode_clk = ~decode_clk;
  always #5 sdram_clk = ~sdram_clk;
  always #4 eth_tx_clk = ~eth_tx_clk;
  always #4.0004 if (rx_run) eth_rx_clk = ~eth_rx_clk;

  // ---------------------------------------------------------------- resets as clock_reset makes them

  logic                pll_locked = 1'b0;
  logic [TARGETS-1:0]  domain_reset_request;
  logic                bus_rst;
  logic [TARGETS-1:0]  domain_rst;
  logic [TARGETS-1:0]  unit_clk;

  assign unit_clk = {eth_rx_clk, eth_tx_clk, sdram_clk, decode_clk, trace_clk};

  reset_sync bus_reset (.clk(bus_clk), .rst_in(!pll_locked), .rst_out(bus_rst));

  // +plant_external_reset pulses the eth_tx reset from outside the supervisor
  // in mid-access, so the toggle pair is not reset as one unit and the run
  // must fail
  bit   plant_external_reset = 1'b0;
  logic external_reset       = 1'b0;

  logic [TARGETS-1:0] external;
  assign external = {1'b0, external_reset, 3'b000};

  // The capture unit takes an sdram reset request through its handshake,
  // so with sdram_reset_delay set the sdram domain enters reset that many
  // sdram cycles after the request and stays in it until the request falls.
  int   sdram_reset_delay = 0;
  int   sdram_handshake   = 0;
  logic sdram_ready       = 1'b0;

  always @(posedge sdram_clk) begin
    if (!domain_reset_request[2]) begin
      sdram_handshake <= 0;
      sdram_ready     <= 1'b0;
    end else if (sdram_handshake >= sdram_reset_delay) begin
      sdram_ready <= 1'b1;
    end else begin
      sdram_handshake <= sdram_handshake + 1;
    end
  end

  logic [TARGETS-1:0] requested;
  assign requested = {domain_reset_request[4:3],
                      domain_reset_request[2] && (sdram_reset_delay == 0 || sdram_ready),
                      domain_reset_request[1:0]};

  for (genvar u = 0; u < TARGETS; u++) begin : gen_reset
    logic reset_in;
    logic reset_out;
    assign reset_in      = !pll_locked || requested[u] || external[u];
    assign domain_rst[u] = reset_out;
    reset_sync domain_reset (.clk(unit_clk[u]), .rst_in(reset_in), .rst_out(reset_out));
  end

  // when each domain last entered and left reset
  realtime            reset_rise [TARGETS];
  realtime            reset_fall [TARGETS];
  logic [TARGETS-1:0] reset_last = '0;

  initial for (int t = 0; t < TARGETS; t++) begin
    reset_rise[t] = 0;
    reset_fall[t] = 0;
  end

  always @(domain_rst) begin
    for (int t = 0; t < TARGETS; t++) begin
      if (domain_rst[t] && !reset_last[t]) reset_rise[t] = $realtime;
      if (!domain_rst[t] && reset_last[t]) reset_fall[t] = $realtime;
    end
    reset_last = domain_rst;
  end

  // when the sdram reset request last rose
  realtime sdram_request_rise = 0;
  logic    sdram_request_last = 1'b0;

  always @(domain_reset_request) begin
    if (domain_reset_request[2] === 1'b1 && !sdram_request_last) sdram_request_rise = $realtime;
    sdram_request_last = domain_reset_request[2] === 1'b1;
  end

  // ---------------------------------------------------------------- device under test

  logic        bus_req   = 1'b0;
  logic        bus_write = 1'b0;
  logic [15:0] bus_addr  = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic        bus_err;
  logic [31:0] bus_rdata;

  logic [TARGETS-1:0][2:0]  target_request;
  logic [TARGETS-1:0]       target_write;
  logic [TARGETS-1:0][10:0] target_address;
  logic [TARGETS-1:0][31:0] target_wdata;
  logic [TARGETS-1:0][2:0]  target_acknowledge;
  logic [TARGETS-1:0][31:0] target_rdata;

  logic               pll_a_locked       = 1'b1;
  logic               pll_b_locked       = 1'b1;
  logic               sdram_self_refresh = 1'b0;
  logic               merge_draining     = 1'b0;
  logic [DOMAINS-1:0] vote_mismatch      = '0;
  logic [15:0]        ecc_corrected      = '0;
  logic [15:0]        ecc_uncorrectable  = '0;
  logic               reload_n;

  supervisor dut (
    .bus_clk(bus_clk), .bus_rst(bus_rst),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata),
    .target_request(target_request), .target_write(target_write), .target_address(target_address),
    .target_wdata(target_wdata), .target_acknowledge(target_acknowledge), .target_rdata(target_rdata),
    .trace_clk(trace_clk), .decode_clk(decode_clk), .sdram_clk(sdram_clk),
    .eth_tx_clk(eth_tx_clk), .eth_rx_clk(eth_rx_clk),
    .trace_rst(domain_rst[0]), .decode_rst(domain_rst[1]), .sdram_rst(domain_rst[2]),
    .eth_tx_rst(domain_rst[3]), .eth_rx_rst(domain_rst[4]),
    .domain_reset_request(domain_reset_request),
    .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked),
    .sdram_self_refresh(sdram_self_refresh), .merge_draining(merge_draining),
    .vote_mismatch(vote_mismatch), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable),
    .reload_n(reload_n));

  // ---------------------------------------------------------------- one target and unit per domain

  int          unit_delay [TARGETS];
  logic [TARGETS-1:0] reg_req;
  logic [TARGETS-1:0] reg_write;
  logic [TARGETS-1:0][10:0] reg_addr;
  logic [TARGETS-1:0][31:0] reg_wdata;
  logic [TARGETS-1:0] reg_ack;
  logic [TARGETS-1:0][31:0] reg_rdata;
  logic [TARGETS-1:0] target_mismatch;

  initial for (int t = 0; t < TARGETS; t++) unit_delay[t] = 2;

  for (genvar u = 0; u < TARGETS; u++) begin : gen_unit
    register_target target (
      .clk(unit_clk[u]), .rst(domain_rst[u]),
      .request(target_request[u]), .held_write(target_write[u]), .held_address(target_address[u]),
      .held_wdata(target_wdata[u]), .acknowledge(target_acknowledge[u]), .reply_rdata(target_rdata[u]),
      .reg_req(reg_req[u]), .reg_write(reg_write[u]), .reg_addr(reg_addr[u]), .reg_wdata(reg_wdata[u]),
      .reg_ack(reg_ack[u]), .reg_rdata(reg_rdata[u]), .vote_mismatch(target_mismatch[u]));

    unit_model #(.UNIT(u)) model (
      .clk(unit_clk[u]), .rst(domain_rst[u]),
      .reg_req(reg_req[u]), .reg_write(reg_write[u]), .reg_addr(reg_addr[u]), .reg_wdata(reg_wdata[u]),
      .reg_ack(reg_ack[u]), .reg_rdata(reg_rdata[u]), .delay(unit_delay[u]));
  end

  // ---------------------------------------------------------------- checks

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ns: %s", $time, what);
    end
  endtask

  // a case of several checks ends with one pass or FAIL line
  int    case_failed = 0;
  int    case_gap    = 0;
  int    error_gaps [2];
  string case_name;

  task automatic begin_case(input string name, input string what);
    case_name   = name;
    case_failed = failed;
    case_gap    = 0;
    $display("tb_supervisor: case %s: %s", name, what);
  endtask

  task automatic end_case();
    if (failed == case_failed) $display("  pass %s", case_name);
    else                       $display("  FAIL %s (%0d checks failed)", case_name, failed - case_failed);
  endtask

  function automatic int accesses_of(input int t);
    case (t)
      0: return gen_unit[0].model.accesses;
      1: return gen_unit[1].model.accesses;
      2: return gen_unit[2].model.accesses;
      3: return gen_unit[3].model.accesses;
      default: return gen_unit[4].model.accesses;
    endcase
  endfunction

  function automatic int writes_of(input int t);
    case (t)
      0: return gen_unit[0].model.writes;
      1: return gen_unit[1].model.writes;
      2: return gen_unit[2].model.writes;
      3: return gen_unit[3].model.writes;
      default: return gen_unit[4].model.writes;
    endcase
  endfunction

  function automatic logic [10:0] last_address_of(input int t);
    case (t)
      0: return gen_unit[0].model.last_address;
      1: return gen_unit[1].model.last_address;
      2: return gen_unit[2].model.last_address;
      3: return gen_unit[3].model.last_address;
      default: return gen_unit[4].model.last_address;
    endcase
  endfunction

  logic [TARGETS-1:0] domain_status;
  assign domain_status = dut.gen_copy[0].blocked;

  // random numbers, the same sequence under both simulators
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int random_range(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'(random_state[31:0] % 32'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------- bus master

  logic [31:0] reply;
  bit          reply_error;
  int          reply_cycles;
  int          bus_errors = 0;

  // drive an access from this negedge, wait for its end
  task automatic start_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    @(negedge bus_clk);
    bus_req      = 1'b0;
    reply_cycles = 1;
    while (!bus_ack && !bus_err && reply_cycles < 5000) begin
      @(negedge bus_clk);
      reply_cycles++;
    end
    check(bus_ack ^ bus_err, $sformatf("access to 0x%04h ends with exactly one of ack and err", address));
    reply       = bus_rdata;
    reply_error = bus_err;
    if (bus_err) bus_errors++;
    @(negedge bus_clk);
    check(!bus_ack && !bus_err, $sformatf("access to 0x%04h ends in one cycle", address));
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge bus_clk);
    start_access(write, address, data);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    check(!reply_error, $sformatf("write of 0x%04h acknowledged", address));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, '0);
    check(!reply_error, $sformatf("read of 0x%04h acknowledged", address));
    data = reply;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_reg(address, value);
    check(value === expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [1:0] reason,
                              input int cycles, input string name);
    logic [31:0] value;
    access(write, address, 32'h0BAD0BAD);
    check(reply_error, $sformatf("%s ends with bus_err", name));
    if (cycles > 0) check(reply_cycles == cycles, $sformatf("%s ends after %0d cycles, expected %0d", name,
                                                            reply_cycles, cycles));
    read_reg({8'h00, REG_LAST_BUS_ERROR}, value);
    check(value === {14'd0, reason, address}, $sformatf("%s LAST_BUS_ERROR 0x%08h", name, value));
  endtask

  task automatic bus_cycles(input int n);
    repeat (n) @(negedge bus_clk);
  endtask

  task automatic wait_reset_over(input int t, input string what);
    int waited;
    waited = 0;
    bus_cycles(4);
    while ((domain_rst[t] || domain_reset_request[t]) && waited < 5000) begin
      @(negedge bus_clk);
      waited++;
    end
    check(!domain_rst[t], what);
    bus_cycles(10);
  endtask

  // ---------------------------------------------------------------- events in their own clocks

  task automatic domain_negedge(input int d);
    case (d)
      0: @(negedge trace_clk);
      1: @(negedge decode_clk);
      2: @(negedge sdram_clk);
      3: @(negedge bus_clk);
      4: @(negedge eth_tx_clk);
      default: @(negedge eth_rx_clk);
    endcase
  endtask

  // kind 0 vote mismatch of domain index, 1 corrected and 2 uncorrectable of memory index
  task automatic hold_event(input int kind, input int index, input int cycles);
    int d;
    d = kind == 0 ? index : int'(memory_domain(index));
    domain_negedge(d);
    case (kind)
      0: vote_mismatch[index] = 1'b1;
      1: ecc_corrected[index] = 1'b1;
      default: ecc_uncorrectable[index] = 1'b1;
    endcase
    repeat (cycles) domain_negedge(d);
    case (kind)
      0: vote_mismatch[index] = 1'b0;
      1: ecc_corrected[index] = 1'b0;
      default: ecc_uncorrectable[index] = 1'b0;
    endcase
  endtask

  // ---------------------------------------------------------------- store access for planted errors

  function automatic logic [71:0] codeword(input logic [63:0] data);
    return {secded_encode(data), data};
  endfunction

  task automatic plant_count(input logic [5:0] word, input logic [31:0] value);
    logic [71:0] stored;
    stored = dut.store.memory[{4'b1000, word}];
    dut.store.memory[{4'b1000, word}] = codeword({stored[63:32], value});
  endtask

  // ---------------------------------------------------------------- scenario

  bit short_run;
  int cycle = 0;
  int visit_last [64];
  int visit_gap  = 0;

  logic [31:0] value;
  logic [31:0] other;
  int          start_time;
  int          expected_errors;
  int          before_accesses;
  int          before_writes;
  int          totals [64];
  int          logged [64];
  int          last_time [64];
  bit          paced;
  int          entries;
  logic [63:0] entry;
  int          pass_start;
  int          pass_cycles;
  logic [71:0] saved;

  // ---------------------------------------------------------------- reset and counter cases

  task reset_and_count_cases();
    // An odd number of accesses leaves the sdram request toggle at 1. The
    // domain then enters reset 55 sdram cycles after the request, first by
    // DOMAIN_RESET and then by DOMAIN_HOLD.
    begin_case("sdram_reset_late", "an sdram domain that enters reset late never takes an access twice");
    write_reg(16'h0004, 32'h4);
    wait_reset_over(2, "sdram reset with the toggles cleared");
    sdram_reset_delay = 55;
    for (int variant = 0; variant < 2; variant++) begin
      realtime asked;
      string   register_name;
      register_name   = variant == 0 ? "DOMAIN_RESET" : "DOMAIN_HOLD";
      before_accesses = accesses_of(2);
      before_writes   = writes_of(2);
      write_reg(16'h050C, 32'h000002EE);
      check(accesses_of(2) == before_accesses + 1, "REFRESH_INTERVAL write reached the sdram unit");
      asked = $realtime;
      write_reg(variant == 0 ? 16'h0004 : 16'h0005, 32'h4);
      while (reset_rise[2] < asked && ($realtime - asked) / 20 < 1000) @(negedge bus_clk);
      check(reset_rise[2] >= asked, $sformatf("sdram reset by %s", register_name));
      $display("  sdram domain in reset %0.0f ns after the %s write", reset_rise[2] - asked, register_name);
      if (variant == 1) begin
        bus_cycles(100);
        write_reg(16'h0005, 32'h0);
      end
      wait_reset_over(2, "sdram domain out of reset");
      bus_cycles(20);
      check(accesses_of(2) == before_accesses + 1 && writes_of(2) == before_writes + 1,
            $sformatf("%0d accesses and %0d writes reached the sdram unit for one write and a %s", accesses_of(2) -
                      before_accesses, writes_of(2) - before_writes, register_name));
    end
    sdram_reset_delay = 0;
    expect_reg(16'h050C, 32'h000002EE, "REFRESH_INTERVAL after the resets");
    for (int d = 0; d < 3; d++) check(domain_rst[d] == 1'b0, "domain out of reset after the case");
    end_case();

    // DOMAIN_STATUS is read every 400 bus cycles from the write of a
    // pending eth reset until the domain has been reset and released.
    begin_case("eth_reset_status", "DOMAIN_STATUS shows a written eth_tx or eth_rx reset until it is over");
    for (int t = 3; t <= 4; t++) begin
      string   when_in;
      string   when_before;
      realtime written;
      int      reads;
      int      shown;
      when_in     = "with the domain in reset";
      when_before = "before the reset";
      reads       = 0;
      shown       = 0;
      @(negedge bus_clk);
      written = $realtime;
      start_access(1'b1, 16'h0004, 32'(1) << t);
      while (!(reset_fall[t] > written) && reads < 15) begin
        bus_cycles(397);
        read_reg(16'h0006, value);
        if (reset_fall[t] > written) break;
        reads++;
        if (value[t]) shown++;
        else check(1'b0, $sformatf("DOMAIN_STATUS reads 0x%02h %0.0f bus cycles after DOMAIN_RESET = 0x%02h, %s", value,
                                   ($realtime - written) / 20, 32'(1) << t, reset_rise[t] > written ? when_in : when_before));
      end
      check(reset_fall[t] > written, $sformatf("domain %0d reset and released", t));
      $display("  DOMAIN_STATUS bit %0d shown in %0d of %0d reads before the reset ended", t, shown, reads);
      bus_cycles(20);
      read_reg(16'h0006, value);
      check(value[t] == 1'b0, $sformatf("DOMAIN_STATUS 0x%02h after the reset of domain %0d", value, t));
    end
    end_case();

    // DOMAIN_RESET = 0x08 at cycle 0 and 0x10 at cycle 880
    begin_case("eth_reset_timers", "each written eth reset takes effect 4,096 bus cycles after its own write");
    begin
      realtime written [2];
      int      delay;
      @(negedge bus_clk);
      written[0] = $realtime;
      start_access(1'b1, 16'h0004, 32'h08);
      while (($realtime - written[0]) / 20 < 880) @(negedge bus_clk);
      written[1] = $realtime;
      start_access(1'b1, 16'h0004, 32'h10);
      while (!(reset_fall[3] > written[0] && reset_fall[4] > written[1]) && ($realtime - written[0]) / 20 < 12000)
        @(negedge bus_clk);
      for (int i = 0; i < 2; i++) begin
        string domain_name;
        domain_name = i == 0 ? "eth_tx" : "eth_rx";
        delay       = int'((reset_rise[3 + i] - written[i]) / 20);
        $display("  %s reset %0d bus cycles after its write", domain_name, delay);
        check(reset_rise[3 + i] > written[i] && delay >= 4090 && delay <= 4110,
              $sformatf("%s reset %0d bus cycles after its write, expected 4,096", domain_name, delay));
      end
    end
    bus_cycles(20);
    end_case();

    begin_case("trigger_count_registers", "COUNT_CORRECTED_COUNT and COUNT_UNCORRECTABLE_COUNT reach the decode domain");
    for (int i = 0; i < 3; i++) begin
      logic [15:0] address;
      address = 16'h0436 + 16'(i);
      access(1'b1, address, 32'h7C000000 + 32'(i));
      check(!reply_error, $sformatf("write of 0x%04h ends with bus_err", address));
      check(last_address_of(1) == address[10:0], $sformatf("write of 0x%04h does not reach the decode domain", address));
      access(1'b0, address, '0);
      check(!reply_error && reply === 32'h7C000000 + 32'(i),
            $sformatf("read of 0x%04h: bus_err %0d, data 0x%08h", address, reply_error, reply));
    end
    end_case();

    // Missing registers, one access 3 and then 4 bus cycles apart. The
    // longest wait of a counted word for its visit, up to 500 cycles after
    // the errors, is kept for the next case.
    begin_case("bus_error_rate", "BUS_ERROR_COUNT counts every error at the allowed access rate");
    for (int gap = 3; gap <= 4; gap++) begin
      int made;
      made = gap == 3 ? 71 : 198;
      write_reg(16'h0013, 32'h0);
      bus_cycles(100);
      case_gap = 0;
      for (int i = 0; i < made; i++) begin
        access(1'b0, 16'h0800 + 16'(i), '0);
        if (gap == 4) bus_cycles(1);
      end
      bus_cycles(500);
      error_gaps[gap - 3] = case_gap;
      read_reg(16'h0013, value);
      check(value == 32'(made), $sformatf("BUS_ERROR_COUNT %0d after %0d errors %0d bus cycles apart", value, made, gap));
    end
    write_reg(16'h0013, 32'h0);
    end_case();

    begin_case("visits_at_error_rate", "counted words are visited every 400 bus cycles during those errors");
    for (int gap = 3; gap <= 4; gap++) begin
      $display("  errors %0d bus cycles apart: a counted word waited up to %0d bus cycles for its visit", gap,
               error_gaps[gap - 3]);
      check(error_gaps[gap - 3] <= 400, $sformatf("a counted word waited %0d bus cycles for its visit, errors %0d apart",
                                                  error_gaps[gap - 3], gap));
    end
    end_case();

    // n events with n mod 1024 not 0, then a reset of the feeding domain
    begin_case("reset_keeps_counts", "a domain reset adds nothing to the counters that the domain feeds");
    begin
      logic [15:0] counter [8];
      int          made    [8];
      logic [31:0] earlier [8];
      realtime     written;
      counter = '{16'h0018, 16'h0019, 16'h0025, 16'h001A, 16'h003A, 16'h001C, 16'h002C, 16'h001D};
      made    = '{50, 126, 78, 33, 20, 40, 12, 60};
      for (int i = 0; i < 8; i++) write_reg(counter[i], 32'h0);
      hold_event(0, 0, 50);
      hold_event(0, 1, 126);
      hold_event(1, 5, 78);
      hold_event(0, 2, 33);
      hold_event(2, 10, 20);
      hold_event(0, 4, 40);
      hold_event(1, 12, 12);
      hold_event(0, 5, 60);
      bus_cycles(600);
      for (int i = 0; i < 8; i++) begin
        read_reg(counter[i], earlier[i]);
        check(earlier[i] == 32'(made[i]), $sformatf("counter 0x%04h reads %0d before the reset, %0d made", counter[i],
                                                    earlier[i], made[i]));
      end
      @(negedge bus_clk);
      written = $realtime;
      start_access(1'b1, 16'h0004, 32'h1F);
      while (!(reset_fall[3] > written && reset_fall[4] > written) && ($realtime - written) / 20 < 12000)
        @(negedge bus_clk);
      bus_cycles(600);
      for (int i = 0; i < 8; i++) begin
        read_reg(counter[i], value);
        check(value == earlier[i], $sformatf("counter 0x%04h went from %0d to %0d over the reset of its domain",
                                             counter[i], earlier[i], value));
      end
    end
    end_case();
  endtask

  // n events of a domain's voter, then a DOMAIN_RESET of that domain 0 to
  // 200 bus cycles after the last of them. The count must grow by n. The
  // eth resets take effect 4,096 bus cycles after the write, so those
  // domains have fewer trials and none under +short.
  task events_before_reset_case();
    begin_case("events_before_reset", "events that end before a DOMAIN_RESET write are all counted");
    for (int t = 0; t < TARGETS; t++) begin
      int         vote;
      int         trials;
      int         lost;
      logic [4:0] mask;
      vote   = t < 3 ? t : t + 1;
      trials = t < 3 ? (short_run ? 2 : 15) : (short_run ? 0 : 5);
      mask   = 5'(1) << t;
      lost   = 0;
      if (trials == 0) begin
        $display("  domain %0d left out (+short)", t);
        continue;
      end
      for (int trial = 0; trial < trials; trial++) begin
        int          made;
        int          gap;
        logic [31:0] first_count;
        logic [31:0] last_count;
        realtime     last_event;
        realtime     written;
        made = random_range(20, 200);
        gap  = trial == 0 ? 0 : (trial == 1 ? random_range(1, 8) : random_range(0, 200));
        read_reg(16'h0018 + 16'(vote), first_count);
        check(!domain_rst[t] && domain_status[t] == 1'b0,
              $sformatf("domain %0d out of reset before trial %0d", t, trial));

        // events, then the reset
        hold_event(0, vote, made);
        last_event = $realtime;
        bus_cycles(gap);
        @(negedge bus_clk);
        written = $realtime;
        start_access(1'b1, 16'h0004, 32'(mask));
        check(!reply_error, $sformatf("DOMAIN_RESET = 0x%02h acknowledged", mask));

        // wait for DOMAIN_STATUS to clear, then for the visits
        value = 32'(mask);
        while (value[t] && ($realtime - written) / 20 < 10000) begin
          bus_cycles(t < 3 ? 5 : 50);
          read_reg(16'h0006, value);
        end
        check(reset_rise[t] > written && reset_fall[t] > reset_rise[t] && !value[t],
              $sformatf("domain %0d reset and released after DOMAIN_RESET in trial %0d", t, trial));
        bus_cycles(470);
        read_reg(16'h0018 + 16'(vote), last_count);
        if (last_count - first_count != 32'(made)) lost++;
        check(last_count - first_count == 32'(made),
              $sformatf("VOTE_MISMATCH[%0d] grew by %0d for %0d events, the last %0.0f ns before DOMAIN_RESET = 0x%02h",
                        vote, last_count - first_count, made, written - last_event, mask));
      end
      $display("  domain %0d: %0d trials, %0d with events not counted", t, trials, lost);
    end
    end_case();
  endtask

  // The last sdram access is a write, so the sdram toggle is 1, and
  // DOMAIN_HOLD[2] is cleared by a write taken from 85 ns before to 85 ns
  // after the sdram reset begins. Each of the nine bus cycle offsets gets
  // four rounds (two under +short), half of them at each half of the bus
  // cycle, which the parity of the handshake length decides. A clear taken
  // before the reset begins may end the handshake, so the domain need not
  // enter reset in that round. Every reset that does come must begin at
  // the predicted time.
  task hold_cleared_case();
    localparam int BASE_DELAY = 293;
    int      per_offset;
    int      rounds;
    realtime lead;
    int      hits [18];
    int      taken [9];
    int      rounds_taken;
    begin_case("hold_cleared_at_reset", "an sdram hold cleared as the reset begins takes no access again");
    for (int i = 0; i < 18; i++) hits[i] = 0;
    for (int i = 0; i < 9; i++) taken[i] = 0;
    rounds_taken = 0;
    per_offset   = short_run ? 2 : 4;
    rounds       = 9 * per_offset;

    // measure the handshake from the request to the reset
    wait_reset_over(2, "sdram domain out of reset before the case");
    sdram_reset_delay = BASE_DELAY;
    write_reg(16'h0005, 32'h4);
    while (!(reset_rise[2] > sdram_request_rise) && ($realtime - sdram_request_rise) / 20 < 1000) @(negedge bus_clk);
    check(reset_rise[2] > sdram_request_rise, "sdram reset after its handshake");
    lead = reset_rise[2] - sdram_request_rise;
    $display("  sdram reset begins %0.0f ns after its request with a %0d-cycle handshake", lead, BASE_DELAY);
    write_reg(16'h0005, 32'h0);
    wait_reset_over(2, "sdram domain out of reset after the measured handshake");

    for (int round = 0; round < rounds; round++) begin
      int          offset;
      int          edge_ns;
      logic [31:0] interval;
      logic [31:0] scrub;
      realtime     predicted;
      realtime     cleared;
      bit          entered;
      string       side;
      offset   = round / per_offset - 4;
      interval = 32'd700 + 32'(round);
      scrub    = 32'h40 + 32'(round);

      // make a write the last sdram access, so the toggle is 1
      if (target_request[2] != 3'b000) read_reg(16'h050C, value);
      before_accesses = accesses_of(2);
      before_writes   = writes_of(2);
      write_reg(16'h050C, interval);
      check(accesses_of(2) == before_accesses + 1 && writes_of(2) == before_writes + 1,
            $sformatf("round %0d: REFRESH_INTERVAL write reached the sdram unit once", round));
      check(target_request[2] == 3'b111, $sformatf("round %0d: sdram toggle 1 before the hold", round));
      before_accesses = accesses_of(2);
      before_writes   = writes_of(2);

      // hold, with the handshake length of this round
      sdram_reset_delay = BASE_DELAY + 2 * random_range(-6, 6) + round % 2;
      write_reg(16'h0005, 32'h4);
      predicted = sdram_request_rise + lead + 10.0 * (sdram_reset_delay - BASE_DELAY);

      // clear the hold so that the edge taking the write is within 5 ns of the aim
      @(negedge bus_clk);
      while ($realtime + 10 < predicted + 20 * offset - 5) @(negedge bus_clk);
      cleared = $realtime + 10;
      start_access(1'b1, 16'h0005, 32'h0);
      check(!reply_error && reply_cycles == 1,
            $sformatf("round %0d: DOMAIN_HOLD = 0 taken at the first edge and acknowledged", round));
      edge_ns = int'(cleared - predicted);
      if (edge_ns < 0) side = "before";
      else             side = "after";
      entered = reset_rise[2] > sdram_request_rise;
      if (edge_ns >= -85 && edge_ns <= 85 && (edge_ns + 85) % 10 == 0) hits[(edge_ns + 85) / 10]++;
      check((edge_ns < 0 || entered) && (!entered || reset_rise[2] == predicted),
            $sformatf("round %0d: sdram reset at %0.0f ns, predicted %0.0f ns, hold cleared at %0.0f ns", round,
                      entered ? reset_rise[2] : 0.0, predicted, cleared));

      // no access during or after the hold
      wait_reset_over(2, $sformatf("round %0d: sdram domain out of reset", round));
      bus_cycles(20);
      check(domain_status[2] == 1'b0, $sformatf("round %0d: DOMAIN_STATUS shows the sdram domain released", round));
      if (accesses_of(2) != before_accesses) begin
        rounds_taken++;
        taken[offset + 4]++;
      end
      check(accesses_of(2) == before_accesses && writes_of(2) == before_writes,
            $sformatf("round %0d: %0d accesses and %0d writes reached the sdram unit, hold cleared %0d ns %s %s",
                      round, accesses_of(2) - before_accesses, writes_of(2) - before_writes,
                      edge_ns < 0 ? -edge_ns : edge_ns, side, "the reset start"));

      // a write and a read afterwards, each taken once
      before_accesses = accesses_of(2);
      before_writes   = writes_of(2);
      write_reg(16'h050D, scrub);
      check(accesses_of(2) == before_accesses + 1 && writes_of(2) == before_writes + 1 &&
            last_address_of(2) == 11'h50D, $sformatf("round %0d: SCRUB_INTERVAL write taken once", round));
      read_reg(16'h050D, value);
      check(value === scrub, $sformatf("round %0d: SCRUB_INTERVAL reads 0x%08h, expected 0x%08h", round, value, scrub));
      check(accesses_of(2) == before_accesses + 2 && writes_of(2) == before_writes + 1,
            $sformatf("round %0d: SCRUB_INTERVAL read taken once", round));
    end
    sdram_reset_delay = 0;

    // report the offsets reached
    for (int k = 0; k < 9; k++) begin
      $display("  cleared %0d bus cycles from the reset start: %0d at %0d ns and %0d at %0d ns, %0d with an access",
               k - 4, hits[2 * k], 20 * k - 85, hits[2 * k + 1], 20 * k - 75, taken[k]);
      check(hits[2 * k] > 0 && hits[2 * k + 1] > 0,
            $sformatf("DOMAIN_HOLD cleared at %0d and %0d ns from the reset start", 20 * k - 85, 20 * k - 75));
    end
    $display("  %0d of %0d rounds took an sdram access during or after the hold", rounds_taken, rounds);
    end_case();
  endtask

  // each domain's reset request as the bus negedges see it
  realtime            request_start [TARGETS];
  realtime            request_end   [TARGETS];
  logic [TARGETS-1:0] request_seen   = '0;
  logic [TARGETS-1:0] ended_in_reset = '0;

  // how long each domain was out of reset before its last reset
  realtime            left_reset    [TARGETS];
  realtime            out_of_reset  [TARGETS];
  logic [TARGETS-1:0] in_reset_seen = '0;

  initial for (int t = 0; t < TARGETS; t++) begin
    request_start[t] = 0;
    request_end[t]   = 0;
    left_reset[t]    = 0;
    out_of_reset[t]  = 0;
  end

  always @(negedge bus_clk) begin
    for (int t = 0; t < TARGETS; t++) begin
      if (domain_reset_request[t] === 1'b1 && !request_seen[t]) request_start[t] = $realtime;
      if (domain_reset_request[t] !== 1'b1 && request_seen[t]) begin
        request_end[t]    = $realtime;
        ended_in_reset[t] = domain_rst[t];
      end
      request_seen[t] = domain_reset_request[t] === 1'b1;
    end
  end

  always @(domain_rst) begin
    for (int t = 0; t < TARGETS; t++) begin
      if (domain_rst[t] && !in_reset_seen[t]) out_of_reset[t] = $realtime - left_reset[t];
      if (!domain_rst[t] && in_reset_seen[t]) left_reset[t] = $realtime;
    end
    in_reset_seen = domain_rst;
  end

  // A domain is held by DOMAIN_HOLD until the supervisor sees it in reset,
  // the hold is cleared, and DOMAIN_RESET of the same domain follows 0 to 7
  // idle bus cycles after the acknowledge, so the supervisor still sees the
  // released reset as the new request rises. The request must last until
  // the domain is in reset again or still in reset. Each gap takes sdram
  // (a handshake of 55 sdram cycles), trace and decode in turn, and the
  // RESET_COUNT words are read once their visits are due.
  task hold_release_reset_case();
    localparam int GAPS = 8;
    int          order   [3];
    string       name    [3];
    logic [15:0] address [3];
    logic [31:0] counts  [3];
    int          least   [3];
    int          most    [3];
    string       outcome [3];
    begin_case("reset_after_hold_release", "a DOMAIN_RESET written just after a hold is cleared resets the domain");
    order   = '{2, 0, 1};
    name    = '{"trace", "decode", "sdram"};
    address = '{16'h0102, 16'h0302, 16'h050D};
    sdram_reset_delay = 55;
    bus_cycles(450);
    for (int d = 0; d < 3; d++) read_reg(16'h0008 + 16'(d), counts[d]);

    for (int gap = 0; gap < GAPS; gap++) begin
      for (int i = 0; i < 3; i++) begin
        int          t;
        int          waited;
        logic [4:0]  mask;
        logic [31:0] data;
        realtime     cleared;
        realtime     written;
        bit          again;
        t    = order[i];
        mask = 5'(1) << t;
        data = 32'hD00D0000 + 32'(gap << 4) + 32'(t);

        // leave the request toggle at 1, so a toggle kept through the reset is taken as an access
        if (target_request[t] == 3'b000) read_reg(address[t], value);
        check(target_request[t] == 3'b111, $sformatf("gap %0d: %s toggle 1 before the hold", gap, name[t]));
        before_accesses = accesses_of(t);
        before_writes   = writes_of(t);

        // hold until the supervisor sees the domain in reset
        write_reg(16'h0005, 32'(mask));
        waited = 0;
        while (!domain_rst[t] && waited < 1000) begin
          @(negedge bus_clk);
          waited++;
        end
        check(domain_rst[t], $sformatf("gap %0d: %s domain in reset by DOMAIN_HOLD", gap, name[t]));
        bus_cycles(4);

        // clear the hold, then DOMAIN_RESET after the gap
        cleared = $realtime + 10;
        start_access(1'b1, 16'h0005, 32'h0);
        check(!reply_error && reply_cycles == 1, $sformatf("gap %0d: DOMAIN_HOLD = 0 acknowledged", gap));
        bus_cycles(gap);
        written = $realtime + 10;
        start_access(1'b1, 16'h0004, 32'(mask));
        check(!reply_error && reply_cycles == 1,
              $sformatf("gap %0d: DOMAIN_RESET = 0x%02h acknowledged %0.0f ns after DOMAIN_HOLD = 0", gap, mask,
                        written - cleared));

        // DOMAIN_STATUS shows the domain until it is out of reset again
        value = 32'(mask);
        while (value[t] && ($realtime - written) / 20 < 2000) begin
          read_reg(16'h0006, value);
          if (!value[t])
            check(request_end[t] > written && reset_fall[t] > request_end[t],
                  $sformatf("gap %0d: DOMAIN_STATUS 0x%02h %0.0f ns after DOMAIN_RESET = 0x%02h, before a reset",
                            gap, value[4:0], $realtime - written, mask));
        end
        check(!value[t], $sformatf("gap %0d: DOMAIN_STATUS shows the %s domain released", gap, name[t]));

        // the request ends with the domain in reset
        again = reset_rise[t] > cleared;
        check(request_start[t] > written && request_end[t] > request_start[t],
              $sformatf("gap %0d: %s reset request raised by DOMAIN_RESET and ended", gap, name[t]));
        check(ended_in_reset[t], $sformatf("gap %0d: %s domain out of reset as its %0.0f ns request ended", gap,
                                           name[t], request_end[t] - request_start[t]));
        check(!domain_rst[t] && reset_fall[t] > request_end[t],
              $sformatf("gap %0d: %s domain left reset after its request ended", gap, name[t]));
        if (again)                  outcome[t] = $sformatf("%s %0.0f ns", name[t], out_of_reset[t]);
        else if (ended_in_reset[t]) outcome[t] = $sformatf("%s 0 ns", name[t]);
        else                        outcome[t] = $sformatf("%s not reset", name[t]);

        // A dip of more than one bus cycle is sampled by the status
        // synchronizer and counts as a second reset, a shorter one may not be.
        least[t] = again && out_of_reset[t] > 20.0 ? 2 : 1;
        most[t]  = again ? 2 : 1;

        // a write and a read of the domain, the only accesses it takes
        write_reg(address[t], data);
        read_reg(address[t], value);
        check(value === data, $sformatf("gap %0d: 0x%04h reads 0x%08h, expected 0x%08h", gap, address[t], value, data));
        check(accesses_of(t) == before_accesses + 2 && writes_of(t) == before_writes + 1,
              $sformatf("gap %0d: %0d accesses and %0d writes reached the %s unit for the resets, a write and a read",
                        gap, accesses_of(t) - before_accesses, writes_of(t) - before_writes, name[t]));
      end
      $display("  gap %0d, time out of reset before the new reset: %s, %s, %s", gap, outcome[2], outcome[0],
               outcome[1]);

      // count the hold and the reset once the visits are due
      bus_cycles(450);
      for (int d = 0; d < 3; d++) begin
        read_reg(16'h0008 + 16'(d), value);
        check(int'(value - counts[d]) >= least[d] && int'(value - counts[d]) <= most[d],
              $sformatf("gap %0d: RESET_COUNT[%0d] grew by %0d, expected %0d to %0d", gap, d, value - counts[d],
                        least[d], most[d]));
        counts[d] = value;
      end
    end
    sdram_reset_delay = 0;
    end_case();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    $display("tb_supervisor: start, seed %0d", seed);
    plant_external_reset = $test$plusargs("plant_external_reset");
    short_run            = $test$plusargs("short");
    for (int i = 0; i < 64; i++) begin
      totals[i] = 0;
      logged[i] = 0;
      last_time[i] = -1000;
    end

    repeat (5) @(negedge bus_clk);
    pll_locked = 1'b1;
    bus_cycles(100);
    check(domain_status == 5'b0, "every domain out of reset after lock");

    // reset values and access types of every supervisor register
    $display("tb_supervisor: reset values and access types");
    expect_reg(16'h0000, 32'h454C544E, "ID");
    expect_reg(16'h0001, 32'h00010000, "VERSION");
    expect_reg(16'h0002, 32'h0, "SCRATCH");
    expect_reg(16'h0004, 32'h0, "DOMAIN_RESET");
    expect_reg(16'h0005, 32'h0, "DOMAIN_HOLD");
    expect_reg(16'h0006, 32'h0, "DOMAIN_STATUS");
    expect_reg(16'h0007, 32'h0000000F, "CLOCK_STATUS");
    for (int d = 0; d < 5; d++) expect_reg(16'h0008 + 16'(d), 32'h0, $sformatf("RESET_COUNT[%0d]", d));
    expect_reg(16'h0010, 32'h0, "TRACE_LOSS_COUNT");
    expect_reg(16'h0011, 32'h0, "RX_LOSS_COUNT");
    expect_reg(16'h0012, 32'd500, "TRACE_STEADY_TIME");
    expect_reg(16'h0013, 32'h0, "BUS_ERROR_COUNT");
    expect_reg(16'h0014, 32'h0, "RELOAD");
    expect_reg(16'h0015, 32'h0, "LAST_BUS_ERROR");
    for (int d = 0; d < 6; d++) expect_reg(16'h0018 + 16'(d), 32'h0, $sformatf("VOTE_MISMATCH[%0d]", d));
    for (int m = 0; m < 16; m++) begin
      expect_reg(16'h0020 + 16'(m), 32'h0, $sformatf("ECC_CORRECTED[%0d]", m));
      expect_reg(16'h0030 + 16'(m), 32'h0, $sformatf("ECC_UNCORRECTABLE[%0d]", m));
    end
    expect_reg(16'h0040, 32'h0, "EVENT_LOG_COUNT");
    expect_reg(16'h0041, 32'h0, "EVENT_LOG_INDEX");
    expect_reg(16'h0042, 32'h0, "EVENT_LOG_LOW");
    expect_reg(16'h0043, 32'h0, "EVENT_LOG_HIGH");
    expect_reg(16'h0044, 32'h0, "EVENT_LOG_STATUS");
    expect_reg(16'h0045, 32'h0, "LOG_SCRUB_PASSES");

    // RW registers keep every listed bit and only those
    write_reg(16'h0002, 32'hDEADBEEF);
    expect_reg(16'h0002, 32'hDEADBEEF, "SCRATCH after write");
    write_reg(16'h0002, 32'h12345678);
    expect_reg(16'h0002, 32'h12345678, "SCRATCH after second write");
    write_reg(16'h0012, 32'hFFFF1234);
    expect_reg(16'h0012, 32'h00001234, "TRACE_STEADY_TIME keeps [15:0]");
    write_reg(16'h0012, 32'd500);
    write_reg(16'h0041, 32'hFFFFFFFF);
    expect_reg(16'h0041, 32'h000001FF, "EVENT_LOG_INDEX keeps [8:0]");
    write_reg(16'h0041, 32'h0);

    // RO registers ignore writes, WO registers read 0
    write_reg(16'h0000, 32'h0);
    expect_reg(16'h0000, 32'h454C544E, "ID after write");
    write_reg(16'h0001, 32'h0);
    expect_reg(16'h0001, 32'h00010000, "VERSION after write");
    write_reg(16'h0006, 32'h1F);
    expect_reg(16'h0006, 32'h0, "DOMAIN_STATUS after write");
    write_reg(16'h0007, 32'h0);
    expect_reg(16'h0007, 32'h0000000F, "CLOCK_STATUS after write");
    write_reg(16'h0015, 32'hFFFFFFFF);
    expect_reg(16'h0015, 32'h0, "LAST_BUS_ERROR after write");
    write_reg(16'h0040, 32'h55);
    expect_reg(16'h0040, 32'h0, "EVENT_LOG_COUNT after write");
    write_reg(16'h0042, 32'h55);
    write_reg(16'h0043, 32'h55);
    write_reg(16'h0044, 32'h55);
    expect_reg(16'h0043, 32'h0, "EVENT_LOG_HIGH after write");
    expect_reg(16'h0044, 32'h0, "EVENT_LOG_STATUS after write");
    write_reg(16'h0045, 32'h55);
    expect_reg(16'h0045, 32'h0, "LOG_SCRUB_PASSES after write");

    // UPTIME counts microseconds
    read_reg(16'h0003, value);
    start_time = $time;
    bus_cycles(500);
    read_reg(16'h0003, other);
    check(other - value >= 32'd9 && other - value <= 32'd12,
          $sformatf("UPTIME advanced %0d us in %0d ns", other - value, $time - start_time));
    write_reg(16'h0003, 32'h0);
    read_reg(16'h0003, value);
    check(value >= other, "UPTIME ignores writes");

    // CLOCK_STATUS fields from their inputs
    pll_b_locked = 1'b0;
    bus_cycles(4);
    expect_reg(16'h0007, 32'h00000007, "CLOCK_STATUS without PLL B lock");
    pll_b_locked = 1'b1;
    pll_a_locked = 1'b0;
    bus_cycles(4);
    expect_reg(16'h0007, 32'h0000000B, "CLOCK_STATUS without PLL A lock");
    pll_a_locked = 1'b1;
    bus_cycles(4);

    // addresses that no register answers end after one cycle
    $display("tb_supervisor: missing registers");
    expected_errors = 0;
    begin
      logic [15:0] missing [24];
      missing = '{16'h000D, 16'h000F, 16'h0016, 16'h0017, 16'h001E, 16'h001F, 16'h0046, 16'h00FF, 16'h010C,
                  16'h0121, 16'h0161, 16'h020B, 16'h0281, 16'h030C, 16'h0320, 16'h0439, 16'h0443, 16'h045C,
                  16'h050E, 16'h0606, 16'h061A, 16'h0700, 16'h0800, 16'hFFFF};
      for (int i = 0; i < 24; i++) begin
        expect_error(i % 2 == 1, missing[i], REASON_MISSING, 1, $sformatf("access to 0x%04h", missing[i]));
        expected_errors++;
      end
    end
    bus_cycles(200);
    expect_reg(16'h0013, 32'(expected_errors), "BUS_ERROR_COUNT after the missing registers");
    totals[6'h13] += expected_errors;

    // every domain answers through its toggle pair
    $display("tb_supervisor: accesses through the toggle pairs");
    begin
      logic [15:0] address [10];
      int          unit [10];
      address = '{16'h0102, 16'h0150, 16'h010A, 16'h0201, 16'h0302, 16'h0405, 16'h0501, 16'h0600, 16'h0613,
                  16'h0611};
      unit    = '{0, 0, 1, 1, 1, 1, 2, 3, 3, 4};
      for (int i = 0; i < 10; i++) begin
        write_reg(address[i], 32'hC0DE0000 + 32'(i));
        check(last_address_of(unit[i]) == address[i][10:0],
              $sformatf("write of 0x%04h reaches unit %0d", address[i], unit[i]));
        expect_reg(address[i], 32'hC0DE0000 + 32'(i), $sformatf("read back of 0x%04h", address[i]));
      end
    end

    // DOMAIN_HOLD holds, an access to a held domain ends in the next cycle
    $display("tb_supervisor: held domains");
    write_reg(16'h0005, 32'hFFFFFFFF);
    expect_reg(16'h0005, 32'h7, "DOMAIN_HOLD keeps [2:0]");
    bus_cycles(20);
    expect_reg(16'h0006, 32'h7, "DOMAIN_STATUS with three domains held");
    expect_error(1'b1, 16'h0300, REASON_IN_RESET, 1, "write to the held decode domain");
    expect_error(1'b0, 16'h0102, REASON_IN_RESET, 1, "read of the held trace domain");
    expect_error(1'b0, 16'h0505, REASON_IN_RESET, 1, "read of the held sdram domain");
    expected_errors += 3;
    write_reg(16'h0005, 32'h0);
    bus_cycles(20);
    expect_reg(16'h0006, 32'h0, "DOMAIN_STATUS after the hold");
    expect_reg(16'h0302, 32'hC0DE0004, "decode register after the hold");
    for (int d = 0; d < 3; d++) totals[8 + d] += 1;

    // DOMAIN_RESET pulses a domain
    write_reg(16'h0004, 32'h2);
    bus_cycles(20);
    expect_reg(16'h0006, 32'h0, "DOMAIN_STATUS after a decode reset pulse");
    expect_reg(16'h0009, 32'h2, "RESET_COUNT[1] after hold and pulse");
    totals[9] += 1;
    expect_reg(16'h0004, 32'h0, "DOMAIN_RESET reads 0");

    // an access to a stopped domain times out after 256 cycles
    $display("tb_supervisor: time-out");
    before_accesses = accesses_of(1);
    before_writes   = writes_of(1);
    decode_run = 1'b0;
    bus_cycles(4);
    expect_error(1'b1, 16'h0301, REASON_TIMEOUT, 256, "write to the stopped decode domain");
    expect_error(1'b0, 16'h0302, REASON_TIMEOUT, 256, "read while the timed-out write is pending");
    expected_errors += 2;
    decode_run = 1'b1;
    bus_cycles(20);
    check(writes_of(1) == before_writes + 1, "timed-out write performed once after the clock returns");
    expect_reg(16'h0301, 32'h0BAD0BAD, "timed-out write landed");
    check(accesses_of(1) == before_accesses + 2, "the pending read was never issued");

    // a toggle pair reset in mid-access, and an access in the first cycle after it
    $display("tb_supervisor: eth_tx reset in mid-access");
    write_reg(16'h0004, 32'h8);
    start_time = $time;
    bus_cycles(3900);
    check(domain_rst == 5'b0, "eth_tx reset not applied before the reply delay");
    unit_delay[3]   = 100000;
    before_accesses = accesses_of(3);
    before_writes   = writes_of(3);
    if (plant_external_reset) begin
      $display("tb_supervisor: planting an eth_tx reset from outside the supervisor");
      fork
        access(1'b1, 16'h0601, 32'h600DF00D);
        begin
          bus_cycles(20);
          unit_delay[3] = 2;
          @(negedge eth_tx_clk) external_reset = 1'b1;
          @(negedge eth_tx_clk) external_reset = 1'b0;
        end
      join
    end else begin
      access(1'b1, 16'h0601, 32'h600DF00D);
    end
    check(reply_error && reply_cycles < 256, $sformatf("access ended by the reset after %0d cycles", reply_cycles));
    expected_errors++;
    check(($time - start_time) / 20 >= 4095, "eth_tx reset applied after the reply delay");
    unit_delay[3] = 2;
    check(domain_status[3] == 1'b1, "eth_tx still in reset when the error is seen");
    while (domain_status[3] == 1'b1) @(negedge bus_clk);
    start_access(1'b0, 16'h0601, '0);
    check(!reply_error && reply === 32'h600DF00D, $sformatf("first access after the reset reads 0x%08h", reply));
    read_reg(16'h0015, value);
    check(value === {14'd0, REASON_IN_RESET, 16'h0601}, "LAST_BUS_ERROR names the reset");
    check(accesses_of(3) == before_accesses + 2, "no access repeated after the reset");
    check(writes_of(3) == before_writes + 1, "the interrupted write performed exactly once");
    totals[11] += 1;

    // the same for eth_rx
    write_reg(16'h0004, 32'h10);
    bus_cycles(3900);
    unit_delay[4]   = 100000;
    before_accesses = accesses_of(4);
    access(1'b1, 16'h0612, 32'h0000AAAA);
    check(reply_error, "eth_rx access ended by the reset");
    expected_errors++;
    unit_delay[4] = 2;
    check(domain_status[4] == 1'b1, "eth_rx still in reset when the error is seen");
    while (domain_status[4] == 1'b1) @(negedge bus_clk);
    start_access(1'b1, 16'h0612, 32'h0000BBBB);
    check(!reply_error, "first eth_rx access after the reset acknowledged");
    expect_reg(16'h0612, 32'h0000BBBB, "eth_rx register after the reset");
    check(accesses_of(4) == before_accesses + 3, "no eth_rx access repeated after the reset");
    totals[12] += 1;

    // trace clock loss: held in reset while the merge drains, released once steady
    $display("tb_supervisor: trace clock loss");
    write_reg(16'h0012, 32'd200);
    unit_delay[0]   = 100000;
    before_accesses = accesses_of(0);
    merge_draining  = 1'b1;
    fork
      access(1'b1, 16'h0103, 32'h00C0FFEE);
      begin
        bus_cycles(20);
        trace_run = 1'b0;
      end
    join
    check(reply_error && reply_cycles < 256,
          $sformatf("trace access ended by the loss after %0d cycles", reply_cycles));
    expected_errors++;
    read_reg(16'h0015, value);
    check(value === {14'd0, REASON_IN_RESET, 16'h0103}, "LAST_BUS_ERROR names the trace reset");
    expect_reg(16'h0007, 32'h0000000E, "CLOCK_STATUS with the trace clock stopped");
    expect_reg(16'h0006, 32'h1, "DOMAIN_STATUS holds the trace domain");
    bus_cycles(300);
    unit_delay[0] = 2;
    trace_run = 1'b1;
    bus_cycles(400);
    check(domain_status[0] == 1'b1, "trace domain held while the merge drains");
    merge_draining = 1'b0;
    while (domain_status[0] == 1'b1) @(negedge bus_clk);
    start_access(1'b0, 16'h0103, '0);
    check(!reply_error, "first trace access after the loss acknowledged");
    check(accesses_of(0) == before_accesses + 2, "no trace access repeated after the loss");
    expect_reg(16'h0010, 32'h1, "TRACE_LOSS_COUNT");
    expect_reg(16'h0008, 32'h2, "RESET_COUNT[0] after hold and loss");
    expect_reg(16'h0007, 32'h0000000F, "CLOCK_STATUS after the trace clock returns");
    totals[6'h10] += 1;
    totals[8] += 1;

    // a second loss without a drain is released TRACE_STEADY_TIME cycles after the clock returns
    trace_run = 1'b0;
    bus_cycles(200);
    check(domain_status[0] == 1'b1, "trace domain held after the second loss");
    trace_run  = 1'b1;
    start_time = $time;
    while (domain_status[0] == 1'b1) @(negedge bus_clk);
    check(($time - start_time) / 20 >= 200 && ($time - start_time) / 20 <= 220,
          $sformatf("trace domain released %0d cycles after the clock returned", ($time - start_time) / 20));
    totals[6'h10] += 1;
    totals[8] += 1;

    // receive clock loss
    rx_run = 1'b0;
    bus_cycles(200);
    expect_reg(16'h0007, 32'h0000000D, "CLOCK_STATUS with the receive clock stopped");
    rx_run = 1'b1;
    bus_cycles(50);
    expect_reg(16'h0011, 32'h1, "RX_LOSS_COUNT");
    expect_reg(16'h0007, 32'h0000000F, "CLOCK_STATUS after the receive clock returns");
    totals[6'h11] += 1;

    // vote and ECC counters from every domain
    $display("tb_supervisor: vote and ECC counters");
    fork
      for (int d = 0; d < 6; d++) hold_event(0, d, 3 + d);
      for (int m = 0; m < 16; m++) hold_event(1, m, 1 + m);
      for (int m = 0; m < 16; m++) hold_event(2, m, 20 - m);
    join
    bus_cycles(300);
    for (int d = 0; d < 6; d++) begin
      expect_reg(16'h0018 + 16'(d), 32'(3 + d), $sformatf("VOTE_MISMATCH[%0d]", d));
      totals[6'h18 + d] += 3 + d;
    end
    for (int m = 0; m < 16; m++) begin
      expect_reg(16'h0020 + 16'(m), 32'(1 + m), $sformatf("ECC_CORRECTED[%0d]", m));
      expect_reg(16'h0030 + 16'(m), 32'(20 - m), $sformatf("ECC_UNCORRECTABLE[%0d]", m));
      totals[6'h20 + m] += 1 + m;
      totals[6'h30 + m] += 20 - m;
    end

    // clear by any write, saturate at the top
    write_reg(16'h0018, 32'h12345678);
    expect_reg(16'h0018, 32'h0, "VOTE_MISMATCH[0] after clear");
    hold_event(0, 0, 7);
    bus_cycles(200);
    expect_reg(16'h0018, 32'd7, "VOTE_MISMATCH[0] counts after clear");
    totals[6'h18] += 7;
    plant_count(6'h19, 32'hFFFFFFFC);
    hold_event(0, 1, 10);
    bus_cycles(200);
    expect_reg(16'h0019, 32'hFFFFFFFF, "VOTE_MISMATCH[1] saturates");
    totals[6'h19] += 10;
    write_reg(16'h0019, 32'h0);
    expect_reg(16'h0019, 32'h0, "VOTE_MISMATCH[1] after clear");

    // a source in the fastest domain every cycle, while bus reads take store slots
    write_reg(16'h001C, 32'h0);
    fork
      hold_event(0, 4, 3000);
      hold_event(2, 12, 2500);
      for (int i = 0; i < 60; i++) read_reg(16'h0002, value);
    join
    bus_cycles(600);
    expect_reg(16'h001C, 32'd3000, "VOTE_MISMATCH[4] after 3,000 eth_tx cycles");
    expect_reg(16'h003C, 32'd2508, "ECC_UNCORRECTABLE[12] after 2,500 more");
    totals[6'h1C] += 3000;
    totals[6'h3C] += 2500;

    // bus errors so far, then clear
    expect_reg(16'h0013, 32'(expected_errors), "BUS_ERROR_COUNT");
    totals[6'h13] = expected_errors;
    write_reg(16'h0013, 32'h0);
    expect_reg(16'h0013, 32'h0, "BUS_ERROR_COUNT after clear");
    for (int d = 0; d < 5; d++) begin
      read_reg(16'h0008 + 16'(d), value);
      check(value == 32'(totals[8 + d]), $sformatf("RESET_COUNT[%0d] reads %0d, expected %0d", d, value,
                                                     totals[8 + d]));
    end

    // reload refused outside self-refresh
    $display("tb_supervisor: reload");
    expect_error(1'b1, 16'h0014, REASON_REFUSED, 1, "RELOAD outside self-refresh");
    check(reload_n === 1'b1, "reload_n stays high after a refused reload");
    totals[6'h13] += 1;

    // event log: every count reaches the log, no source more often than once in 1,024 cycles
    $display("tb_supervisor: event log");
    bus_cycles(10000);
    read_reg(16'h0040, value);
    entries = int'(value);
    check(entries > 40 && entries < 512, $sformatf("EVENT_LOG_COUNT %0d", entries));
    paced = 1'b1;
    for (int i = 0; i < entries; i++) begin
      int word;
      write_reg(16'h0041, 32'(i));
      read_reg(16'h0042, value);
      read_reg(16'h0043, other);
      entry = {other, value};
      expect_reg(16'h0044, 32'h0, $sformatf("EVENT_LOG_STATUS of entry %0d", i));
      case (entry[31:28])
        KIND_VOTE:          word = 6'h18 + int'(entry[27:24]);
        KIND_CORRECTED:     word = 6'h20 + int'(entry[23:20]);
        KIND_UNCORRECTABLE: word = 6'h30 + int'(entry[23:20]);
        KIND_CLOCK_LOSS:    word = entry[27:24] == 4'd0 ? 6'h10 : 6'h11;
        KIND_RESET:         word = 8 + (entry[27:24] <= 4'd2 ? int'(entry[27:24]) : int'(entry[27:24]) - 1);
        KIND_BUS_ERROR:     word = 6'h13;
        default:            word = 0;
      endcase
      check(word != 0, $sformatf("entry %0d has a known kind (0x%016h)", i, entry));
      if (word >= 6'h20) check(entry[27:24] == memory_domain(int'(entry[23:20])),
                               $sformatf("entry %0d names the memory's domain", i));
      if (int'(entry[63:32]) - last_time[word] < 20) paced = 1'b0;
      last_time[word] = int'(entry[63:32]);
      logged[word] += int'(entry[19:0]);
    end
    check(paced, "no source logged twice within 1,024 bus cycles");
    for (int w = 8; w < 64; w++) begin
      if (w == 6'h13) continue;
      check(logged[w] == totals[w], $sformatf("word 0x%02h: %0d events logged, %0d counted", w, logged[w],
                                              totals[w]));
    end
    check(logged[6'h13] == totals[6'h13], $sformatf("bus errors: %0d logged, %0d made", logged[6'h13],
                                                   totals[6'h13]));

    // +short leaves out the waits for whole scrub passes, for the four-state run
    if (short_run) begin
      $display("tb_supervisor: scrub passes left out (+short)");
    end else begin
      // scrubbing: a planted single-bit error is corrected within one pass
      $display("tb_supervisor: scrubber");
      read_reg(16'h002D, other);
      read_reg(16'h0045, value);
      dut.store.memory[400] = dut.store.memory[400] ^ 72'h000000_0000_0002_0000;
      start_time = $time;
      while (dut.store.memory[400] != 72'd0 && ($time - start_time) / 20 < 40000) @(negedge bus_clk);
      check(dut.store.memory[400] == 72'd0,
            $sformatf("single-bit error corrected by the scrubber after %0d cycles", ($time - start_time) / 20));
      check(($time - start_time) / 20 <= 32768 + 16, "correction within one scrub pass of 655 us");
      bus_cycles(200);
      expect_reg(16'h002D, other + 32'd1, "ECC_CORRECTED[13] counts the scrubbed word");

      // a scrub pass takes 32,768 cycles
      while (dut.gen_copy[0].cur.scrub_address != 9'd511) @(negedge bus_clk);
      while (dut.gen_copy[0].cur.scrub_address == 9'd511) @(negedge bus_clk);
      pass_start = $time;
      while (dut.gen_copy[0].cur.scrub_address != 9'd511) @(negedge bus_clk);
      while (dut.gen_copy[0].cur.scrub_address == 9'd511) @(negedge bus_clk);
      pass_cycles = ($time - pass_start) / 20;
      check(pass_cycles >= 32768 && pass_cycles <= 32768 + 64, $sformatf("scrub pass of %0d cycles", pass_cycles));
      read_reg(16'h0045, other);
      check(other >= value + 32'd2, $sformatf("LOG_SCRUB_PASSES advanced from %0d to %0d", value, other));
    end

    // a planted error in a counter word is corrected at its visit
    saved = dut.store.memory[{4'b1000, 6'h20}];
    dut.store.memory[{4'b1000, 6'h20}] = saved ^ (72'd1 << 3);
    bus_cycles(200);
    check(dut.store.memory[{4'b1000, 6'h20}] == saved, "counter word corrected at its visit");
    expect_reg(16'h0020, 32'd1, "ECC_CORRECTED[0] after its word was corrected");

    // a single-bit error in an entry is corrected on a read
    read_reg(16'h002D, other);
    write_reg(16'h0041, 32'd1);
    read_reg(16'h0042, value);
    dut.store.memory[1] = dut.store.memory[1] ^ (72'd1 << 5);
    expect_reg(16'h0042, value, "entry with a single-bit error reads corrected");
    expect_reg(16'h0044, 32'h0, "EVENT_LOG_STATUS clear after a corrected read");

    // a double-bit error is counted and reported
    read_reg(16'h003D, value);
    dut.store.memory[2] = dut.store.memory[2] ^ 72'h3;
    write_reg(16'h0041, 32'd2);
    read_reg(16'h0042, other);
    expect_reg(16'h0044, 32'h1, "EVENT_LOG_STATUS reports the uncorrectable entry");
    write_reg(16'h0041, 32'd3);
    read_reg(16'h0042, other);
    expect_reg(16'h0044, 32'h0, "EVENT_LOG_STATUS clear on a good entry");
    if (!short_run) begin
      bus_cycles(33000);
      read_reg(16'h003D, other);
      check(other >= value + 32'd2, $sformatf("ECC_UNCORRECTABLE[13] counts the entry: %0d to %0d", value, other));
      bus_cycles(4000);
      begin
        bit found;
        found = 1'b0;
        read_reg(16'h0040, value);
        for (int i = entries; i < int'(value); i++) begin
          write_reg(16'h0041, 32'(i));
          read_reg(16'h0042, other);
          if (other[31:20] == {KIND_UNCORRECTABLE, DOMAIN_BUS, 4'd13}) found = 1'b1;
        end
        check(found, "event log holds an uncorrectable entry for the event log");
      end
    end

    // every event counter clears on a write of any value
    begin
      logic [15:0] counter [15];
      counter = '{16'h0008, 16'h0009, 16'h000A, 16'h000B, 16'h000C, 16'h0010, 16'h0011, 16'h0013, 16'h001A,
                  16'h001D, 16'h0021, 16'h002F, 16'h0030, 16'h003C, 16'h003F};
      for (int i = 0; i < 15; i++) begin
        read_reg(counter[i], value);
        check(value != 32'd0, $sformatf("counter 0x%04h holds a count before its clear", counter[i]));
        write_reg(counter[i], 32'hFFFFFFFF);
        expect_reg(counter[i], 32'h0, $sformatf("counter 0x%04h after a write", counter[i]));
      end
    end

    // a bus reset clears the counters and keeps the RW registers, UPTIME and the log
    $display("tb_supervisor: bus reset");
    hold_event(0, 2, 5);
    bus_cycles(200);
    expect_reg(16'h001A, 32'd5, "VOTE_MISMATCH[2] before the bus reset");
    write_reg(16'h0002, 32'hA5A55A5A);
    write_reg(16'h0012, 32'd321);
    write_reg(16'h0041, 32'd7);
    read_reg(16'h0040, other);
    read_reg(16'h0003, value);
    pll_locked = 1'b0;
    bus_cycles(50);
    pll_locked = 1'b1;
    bus_cycles(10);
    access(1'b0, 16'h001A, '0);
    check(!reply_error && reply == 32'd0, $sformatf("VOTE_MISMATCH[2] reads %0d after the bus reset", reply));
    check(reply_cycles > 2, $sformatf("counter read waits for the clearing sweep (%0d cycles)", reply_cycles));
    expect_reg(16'h0002, 32'hA5A55A5A, "SCRATCH kept through the bus reset");
    expect_reg(16'h0012, 32'd321, "TRACE_STEADY_TIME kept through the bus reset");
    expect_reg(16'h0041, 32'd7, "EVENT_LOG_INDEX kept through the bus reset");
    expect_reg(16'h0040, other, "EVENT_LOG_COUNT kept through the bus reset");
    expect_reg(16'h0015, 32'd0, "LAST_BUS_ERROR cleared by the bus reset");
    read_reg(16'h0003, other);
    check(other > value, "UPTIME kept through the bus reset");
    for (int d = 0; d < 5; d++) expect_reg(16'h0008 + 16'(d), 32'h0, $sformatf("RESET_COUNT[%0d] after the bus reset", d));
    bus_cycles(100);
    check(domain_status == '0, "every domain out of reset after the bus reset");
    expect_reg(16'h0501, 32'hC0DE0006, "sdram register through its pair after the bus reset");

    reset_and_count_cases();
    events_before_reset_case();
    hold_cleared_case();
    hold_release_reset_case();

    // reload accepted in self-refresh, with the key only
    sdram_self_refresh = 1'b1;
    bus_cycles(4);
    expect_reg(16'h0007, 32'h0000001F, "CLOCK_STATUS in self-refresh");
    write_reg(16'h0014, 32'h12345678);
    check(reload_n === 1'b1, "reload_n stays high without the key");
    write_reg(16'h0014, 32'h52454C44);
    bus_cycles(2);
    check(reload_n === 1'b0, "reload_n low after the key in self-refresh");

    check(target_mismatch == '0, "no vote mismatch in the targets");
    check(visit_gap > 0 && visit_gap <= 400, $sformatf("counted words visited at least every %0d cycles", visit_gap));
    $display("tb_supervisor: longest gap between visits %0d bus cycles", visit_gap);
    $display("tb_supervisor: done at %0t ns", $time);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // longest gap between two visits of a counted word, in the run and in the case
  initial for (int i = 0; i < 64; i++) visit_last[i] = -1;

  always @(negedge bus_clk) begin
    cycle++;
    if (bus_rst) for (int i = 0; i < 64; i++) visit_last[i] = -1;
    if (!bus_rst && dut.decision.issue && dut.decision.read_address[9]) begin
      if (dut.decision.read_address[5:0] >= 6'h18 && visit_last[dut.decision.read_address[5:0]] >= 0) begin
        if (cycle - visit_last[dut.decision.read_address[5:0]] > visit_gap)
          visit_gap = cycle - visit_last[dut.decision.read_address[5:0]];
        if (cycle - visit_last[dut.decision.read_address[5:0]] > case_gap)
          case_gap = cycle - visit_last[dut.decision.read_address[5:0]];
      end
      visit_last[dut.decision.read_address[5:0]] = cycle;
    end
  end

  // the first unknown on a control output after reset fails the run
  always @(negedge bus_clk) begin
    if (!bus_rst && pll_locked &&
        (^{bus_ack, bus_err, reload_n, domain_reset_request, target_request}) === 1'bx) begin
      failed++;
      $display("FAIL at %0t ns: unknown control output (ack %b, err %b, reload_n %b, resets %b, requests %b)", $time,
               bus_ack, bus_err, reload_n, domain_reset_request, target_request);
    end
  end

  initial begin
    #20ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
