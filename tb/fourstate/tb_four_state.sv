// Four-state run of the top level after reset
`timescale 1ns / 1ps
module tb_four_state;

  // board pins
  logic        osc_clk       = 1'b0;
  logic        trace_clk     = 1'b0;
  logic [15:0] trace_lane    = '0;
  logic        trace_frame   = 1'b0;
  logic        proc_error    = 1'b0;
  logic        proc_watchdog = 1'b0;
  logic        eth_rxc       = 1'b0;
  logic [3:0]  eth_rxd       = 4'h0;
  logic        eth_rx_ctl    = 1'b0;
  logic        eth_int_n     = 1'b1;
  wire         eth_txc;
  wire  [3:0]  eth_txd;
  wire         eth_tx_ctl;
  wire         eth_mdc;
  wire         eth_mdio;
  wire         eth_reset_n;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [71:0] sdram_dq;
  wire  [8:0]  sdram_dqm;
  wire         reload_n;
  wire  [3:0]  led;

  eltanin_top dut (
    .osc_clk       (osc_clk),
    .trace_clk     (trace_clk),
    .trace_lane    (trace_lane),
    .trace_frame   (trace_frame),
    .proc_error    (proc_error),
    .proc_watchdog (proc_watchdog),
    .eth_rxc       (eth_rxc),
    .eth_rxd       (eth_rxd),
    .eth_rx_ctl    (eth_rx_ctl),
    .eth_txc       (eth_txc),
    .eth_txd       (eth_txd),
    .eth_tx_ctl    (eth_tx_ctl),
    .eth_mdc       (eth_mdc),
    .eth_mdio      (eth_mdio),
    .eth_reset_n   (eth_reset_n),
    .eth_int_n     (eth_int_n),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dq      (sdram_dq),
    .sdram_dqm     (sdram_dqm),
    .reload_n      (reload_n),
    .led           (led)
  );

  // board pulls on the shared lines
  // The SDRAM reads back zero wherever the probe reads without a device
  // driving, which is a valid SECDED word.
  pullup (eth_mdio);

  for (genvar bit_index = 0; bit_index < 72; bit_index++) begin : gen_dq_pull
    pulldown (sdram_dq[bit_index]);
  end

  // run settings
  real check_ns  = 5000.0;
  real reset_limit_ns = 60000.0;

  initial begin
    if ($value$plusargs("check_ns=%f", check_ns))
      $display("four-state: checking for %0.0f ns after reset (plusarg)", check_ns);
  end

  // 25 MHz oscillator
  always #20.0 osc_clk = !osc_clk;

  // PHY receive clock, 125 MHz, inter-frame idle on the data
  initial begin
    #1.0;
    forever #4.0 eth_rxc = !eth_rxc;
  end

  // trace port, 100 MHz, idle frames
  // The lanes change a quarter period after each clock edge, so that the eye
  // is centred on the edges before training moves any delay. Beat 0 is in
  // the low bits.
  localparam logic [67:0] IDLE_RISE = {17'h00000, 17'h00000, 17'h00000, 17'h1ffff};
  localparam logic [67:0] IDLE_FALL = {17'h0ffff, 17'h00000, 17'h0ffff, 17'h1ffff};

  // A lane file of the reference model (+lanes=path) is played from the
  // first frame boundary after traffic_go, one line a trace clock, and idle
  // frames follow it.
  string  lanes_path      = "";
  int     lanes_file      = 0;
  bit     traffic_armed   = 1'b0;
  bit     traffic_go      = 1'b0;
  real    traffic_limit_ns = 400000.0;
  bit     traffic_running = 1'b0;
  bit     traffic_done    = 1'b0;
  longint trace_tick      = 0;
  int     traffic_errors  = 0;

  task automatic next_beat(input int beat_index, output logic [16:0] rise_word, output logic [16:0] fall_word);
    string text;
    rise_word = IDLE_RISE[17 * beat_index +: 17];
    fall_word = IDLE_FALL[17 * beat_index +: 17];
    if (beat_index == 0 && traffic_go && !traffic_running && !traffic_done) begin
      traffic_running = 1'b1;
      $display("%0.3f ns: trace traffic starts from %s", $realtime, lanes_path);
    end
    if (traffic_running) begin
      if ($fgets(text, lanes_file) == 0) begin
        if (beat_index != 0) begin
          traffic_errors++;
          $display("ERROR: %s ends in the middle of a frame", lanes_path);
        end
        traffic_running = 1'b0;
        traffic_done    = 1'b1;
        $display("%0.3f ns: trace traffic ends after %0d clocks", $realtime, trace_tick);
      end else if ($sscanf(text, "%h %h", rise_word, fall_word) != 2) begin
        traffic_errors++;
        $display("ERROR: %s: cannot play '%s'", lanes_path, text);
        rise_word = IDLE_RISE[17 * beat_index +: 17];
        fall_word = IDLE_FALL[17 * beat_index +: 17];
      end else begin
        trace_tick++;
      end
    end
  endtask

  initial begin
    int          beat_index;
    logic [16:0] rise_word;
    logic [16:0] fall_word;
    beat_index = 0;
    next_beat(beat_index, rise_word, fall_word);
    #3.0;
    forever begin
      trace_clk = 1'b1;
      #2.5 {trace_frame, trace_lane} = fall_word;
      #2.5 trace_clk = 1'b0;
      beat_index = (beat_index + 1) % 4;
      next_beat(beat_index, rise_word, fall_word);
      #2.5 {trace_frame, trace_lane} = rise_word;
      #2.5;
    end
  end

  // Start the capture at the tick of the case's events file, for one SDRAM
  // clock, as the test-top testbench does. Other events are not played.
  string  events_path = "";
  longint start_tick  = -1;

  initial begin
    int     events_file;
    longint tick;
    string  event_name;
    int     event_value;
    if ($value$plusargs("lanes=%s", lanes_path)) begin
      lanes_file = $fopen(lanes_path, "r");
      if (lanes_file == 0) begin
        traffic_errors++;
        $display("ERROR: cannot open %s", lanes_path);
      end
    end
    if ($value$plusargs("events=%s", events_path)) begin
      events_file = $fopen(events_path, "r");
      if (events_file == 0) begin
        traffic_errors++;
        $display("ERROR: cannot open %s", events_path);
      end else begin
        while ($fscanf(events_file, "%d %s %d", tick, event_name, event_value) == 3) begin
          if (event_name == "capture_start") start_tick = tick;
          else if (event_name != "end") begin
            traffic_errors++;
            $display("ERROR: event %s is not played by this testbench", event_name);
          end
        end
        $fclose(events_file);
      end
    end
  end

  initial begin
    wait (start_tick >= 0 && traffic_running && trace_tick >= start_tick);
    @(posedge dut.sdram_core_clk);
    $display("%0.3f ns: tick %0d capture start", $realtime, trace_tick);
    force dut.core.capture_start = 1'b1;
    @(posedge dut.sdram_core_clk);
    force dut.core.capture_start = 1'b0;
    release dut.core.capture_start;
  end

  // ---------------------------------------------------------------- outputs

  // Every output that controls the board, and the cell controls inside the
  // top. An inout is checked on the probe's own drive while its enable is
  // set, and is an input by design while the enable is clear.
  localparam int OUTPUTS = 23;

  string    name [OUTPUTS];
  realtime  known_since [OUTPUTS];
  int       unknown_samples [OUTPUTS];
  realtime  first_unknown [OUTPUTS];

  logic [71:0] value_now [OUTPUTS];
  bit          in_use    [OUTPUTS];

  initial begin
    name[0]  = "eth_txc";
    name[1]  = "eth_txd";
    name[2]  = "eth_tx_ctl";
    name[3]  = "eth_mdc";
    name[4]  = "eth_mdio (driven)";
    name[5]  = "eth_reset_n";
    name[6]  = "sdram_clk";
    name[7]  = "sdram_cke";
    name[8]  = "sdram_cs_n";
    name[9]  = "sdram_ras_n";
    name[10] = "sdram_cas_n";
    name[11] = "sdram_we_n";
    name[12] = "sdram_ba";
    name[13] = "sdram_a";
    name[14] = "sdram_dq (driven)";
    name[15] = "sdram_dqm";
    name[16] = "reload_n";
    name[17] = "led";
    name[18] = "sdram_dq_oe";
    name[19] = "eth_mdio_oe";
    name[20] = "delay_loadn";
    name[21] = "delay_move";
    name[22] = "delay_direction";
    for (int index = 0; index < OUTPUTS; index++) begin
      known_since[index]     = -1.0;
      unknown_samples[index] = 0;
      first_unknown[index]   = -1.0;
    end
  end

  // gather the present values, with in_use clear where a pin is an input
  task automatic gather();
    value_now[0]  = 72'(eth_txc);
    value_now[1]  = 72'(eth_txd);
    value_now[2]  = 72'(eth_tx_ctl);
    value_now[3]  = 72'(eth_mdc);
    value_now[4]  = 72'(dut.eth_mdio_out);
    value_now[5]  = 72'(eth_reset_n);
    value_now[6]  = 72'(sdram_clk);
    value_now[7]  = 72'(sdram_cke);
    value_now[8]  = 72'(sdram_cs_n);
    value_now[9]  = 72'(sdram_ras_n);
    value_now[10] = 72'(sdram_cas_n);
    value_now[11] = 72'(sdram_we_n);
    value_now[12] = 72'(sdram_ba);
    value_now[13] = 72'(sdram_a);
    value_now[14] = dut.sdram_dq_out;
    value_now[15] = 72'(sdram_dqm);
    value_now[16] = 72'(reload_n);
    value_now[17] = 72'(led);
    value_now[18] = 72'(dut.sdram_dq_oe);
    value_now[19] = 72'(dut.eth_mdio_oe);
    value_now[20] = 72'(dut.delay_loadn);
    value_now[21] = 72'(dut.delay_move);
    value_now[22] = 72'(dut.delay_direction);
    for (int index = 0; index < OUTPUTS; index++) in_use[index] = 1'b1;
    in_use[4]  = dut.eth_mdio_oe !== 1'b0;
    in_use[14] = dut.sdram_dq_oe !== 1'b0;
  endtask

  // Test for X or Z with a reduction, because Icarus 13 returns true from
  // $isunknown on some concatenations of known values.
  function automatic bit unknown(input logic [71:0] value);
    return ^value === 1'bx;
  endfunction

  // ---------------------------------------------------------------- inputs

  // Every input must be known from the first oscillator cycle on, or the
  // run proves nothing. The SDRAM data pins are read only while the probe
  // does not drive them.
  int input_errors = 0;

  function automatic bit inputs_known();
    logic [71:0] dq_seen;
    dq_seen = dut.sdram_dq_oe === 1'b0 ? sdram_dq : '0;
    return !unknown(72'({osc_clk, trace_clk, trace_lane, trace_frame, proc_error, proc_watchdog, eth_rxc,
                         eth_rxd, eth_rx_ctl, eth_int_n})) && !unknown(dq_seen);
  endfunction

  // ---------------------------------------------------------------- sampling

  // Samples fall on odd multiples of 125 ps, away from every clock edge of
  // the board and of the PLL model, so that no sample sees a change in
  // flight.
  localparam real SAMPLE_NS = 0.25;

  bit      checking     = 1'b0;
  realtime check_start  = 0.0;
  int      sample_count = 0;

  task automatic take_sample();
    gather();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (in_use[index] && unknown(value_now[index])) begin
        known_since[index] = -1.0;
        if (checking) begin
          unknown_samples[index]++;
          if (first_unknown[index] < 0.0) begin
            first_unknown[index] = $realtime;
            $display("%0.3f ns: ERROR: %s unknown (%b)", $realtime, name[index], value_now[index]);
          end
        end
      end else if (known_since[index] < 0.0) begin
        known_since[index] = $realtime;
      end
    end
    if ($realtime > 40.0 && !inputs_known()) begin
      input_errors++;
      if (input_errors <= 5) $display("%0.3f ns: ERROR: an input is unknown", $realtime);
    end
    if (checking) sample_count++;
  endtask

  initial begin
    #(SAMPLE_NS / 2.0);
    forever begin
      take_sample();
      #(SAMPLE_NS);
    end
  end

  // ---------------------------------------------------------------- sequence

  // reset release of each domain, as the clock and reset block reports it
  realtime lock_time = -1.0;
  realtime release_time [6];
  string   domain_name [6];
  logic [5:0] domain_reset;

  assign domain_reset = {dut.eth_tx_rst, dut.eth_rx_rst, dut.bus_rst, dut.sdram_rst, dut.decode_rst,
                         dut.trace_rst};

  initial begin
    domain_name[0] = "trace";
    domain_name[1] = "decode";
    domain_name[2] = "sdram";
    domain_name[3] = "bus";
    domain_name[4] = "eth_rx";
    domain_name[5] = "eth_tx";
    for (int domain = 0; domain < 6; domain++) release_time[domain] = -1.0;
  end

  always @(posedge dut.pll_locked) begin
    if (lock_time < 0.0) begin
      lock_time = $realtime;
      $display("%0.3f ns: both PLLs locked", $realtime);
    end
  end

  for (genvar domain = 0; domain < 6; domain++) begin : gen_release
    always @(negedge domain_reset[domain]) begin
      if (release_time[domain] < 0.0 && dut.pll_locked === 1'b1) begin
        release_time[domain] = $realtime;
        $display("%0.3f ns: %s domain out of reset", $realtime, domain_name[domain]);
      end
    end
  end

  // what the design reached, for the record of the run
  // Commands are taken at the falling edge of the SDRAM clock pin, half a
  // cycle after the controller launches them.
  realtime cke_high = -1.0;
  int      commands [8];

  initial for (int code = 0; code < 8; code++) commands[code] = 0;

  always @(negedge sdram_clk) begin
    if (sdram_cke === 1'b1 && cke_high < 0.0) begin
      cke_high = $realtime;
      $display("%0.3f ns: SDRAM clock enable high", $realtime);
    end
    if (checking && sdram_cs_n === 1'b0 && !unknown(72'({sdram_ras_n, sdram_cas_n, sdram_we_n})))
      commands[{sdram_ras_n, sdram_cas_n, sdram_we_n}]++;
  end

  always @(posedge dut.core.trained) $display("%0.3f ns: lane training done", $realtime);
  always @(posedge dut.core.training_failed) $display("%0.3f ns: lane training failed", $realtime);

  int failures;

  initial begin
    failures = 0;
    $display("four-state: eltanin_top, %0d outputs, every domain starts in reset", OUTPUTS);

    // all domains must start in reset
    #100.0;
    if (domain_reset !== 6'b111111) begin
      $display("%0.3f ns: ERROR: domains not all in reset at start (%b)", $realtime, domain_reset);
      failures++;
    end

    // wait for every domain to leave reset
    fork
      wait (domain_reset === 6'b000000 && dut.pll_locked === 1'b1);
      #(reset_limit_ns);
    join_any
    disable fork;
    if (domain_reset !== 6'b000000 || dut.pll_locked !== 1'b1) begin
      $display("%0.3f ns: ERROR: still in reset after %0.0f ns (resets %b, locked %b)", $realtime,
               reset_limit_ns, domain_reset, dut.pll_locked);
      failures++;
    end

    // check the outputs for a while, with a line every microsecond
    checking    = 1'b1;
    check_start = $realtime;
    $display("%0.3f ns: every domain out of reset, checking outputs for %0.0f ns", $realtime, check_ns);
    $fflush();
    // With a lane file the check goes on until 5 us after its end.
    for (int step = 1; step * 1000.0 <= check_ns || (lanes_file != 0 && !traffic_done); step++) begin
      #1000.0;
      $display("%0.3f ns: %0d ns checked, %0d samples", $realtime, step * 1000, sample_count);
      $fflush();
      if (lanes_file != 0 && !traffic_armed && commands[1] >= 2) begin
        $display("%0.3f ns: SDRAM refreshing, trace traffic in 5 us", $realtime);
        traffic_armed = 1'b1;
        traffic_go <= #5000.0 1'b1;
      end
      if (traffic_done && step * 1000.0 > check_ns) begin
        #5000.0;
        break;
      end
      if (step * 1000.0 > check_ns + traffic_limit_ns) begin
        $display("%0.3f ns: ERROR: trace traffic not done %0.0f ns after the check time", $realtime,
                 traffic_limit_ns);
        failures++;
        break;
      end
    end
    checking = 1'b0;

    report();
    $finish;
  end

  task automatic report();
    int unknown;
    unknown = 0;
    $display("first known time of each output (ns), unknown samples after reset:");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] > 0) unknown++;
      if (known_since[index] < 0.0)
        $display("  %-18s never known            %0d unknown", name[index], unknown_samples[index]);
      else
        $display("  %-18s known since %11.3f  %0d unknown", name[index], known_since[index],
                 unknown_samples[index]);
    end
    for (int domain = 0; domain < 6; domain++)
      $display("  %-6s domain released at %0.3f ns", domain_name[domain], release_time[domain]);
    $display("SDRAM commands after reset: mode %0d, refresh %0d, precharge %0d, activate %0d, write %0d, read %0d",
             commands[0], commands[1], commands[2], commands[3], commands[4], commands[5]);
    if (traffic_errors > 0) begin
      $display("ERROR: %0d errors in the trace traffic", traffic_errors);
      failures++;
    end
    if (input_errors > 0) begin
      $display("ERROR: %0d samples with an unknown input", input_errors);
      failures++;
    end
    if (sample_count == 0) begin
      $display("ERROR: no sample taken after reset");
      failures++;
    end
    if (failures > 0) $display("ERROR: %0d failures of the run itself", failures);
    $display("%0d outputs known after reset, %0d unknown", OUTPUTS - unknown, unknown);
  endtask

endmodule
