// eltanin_top around the synthesized netlist
`timescale 1ns / 1ps
module eltanin_top (
  input  logic        osc_clk,

  input  logic        trace_clk,
  input  logic [15:0] trace_lane,
  input  logic        trace_frame,
  input  logic        proc_error,
  input  logic        proc_watchdog,

  input  logic        eth_rxc,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_reset_n,
  input  logic        eth_int_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [71:0] sdram_dq,
  output logic [8:0]  sdram_dqm,

  output logic        reload_n,
  output logic [3:0]  led
);

  // upset selection, written by the injection testbench
  logic [16:0] inject_ff     = '0;
  logic [15:0] inject_ram    = '0;
  logic [14:0] inject_bit    = '0;
  logic        inject_strobe = 1'b0;
  logic [3:0]  inject_clock;

  // The top-level testbench reaches into the RTL's hierarchy. These scopes
  // give it the same names, tied to the netlist's nets, and the register
  // stand-ins that it forces drive the netlist's standin_ ports.
  if (1) begin : core
    bit          SDRAM_CAPTURE_PRESENT = 1'b1;
    logic        capture_start;
    logic        host_trigger;
    logic        train_start;
    logic        self_refresh_request;
    logic [7:0]  core_enable;
    logic [15:0] join_timeout;
    logic [15:0] stall_limit;
    logic [15:0] steady_toggles;
    logic        count_enable;
    logic [31:0] post_count;
    logic [2:0]  source_enable;
    logic [7:0]  filter_core;
    logic [1:0]  filter_kind;
    logic [31:0] filter_low [4];
    logic [31:0] filter_high [4];
    logic [3:0]  filter_range_enable;
    logic        match_enable;
    logic [31:0] pretrigger_count;
    logic        arm_mode;
    logic [2:1]  line_polarity;
    logic        arm_command;
    logic        disarm_command;
    logic        table_write;
    logic [3:0]  table_address;
    logic [63:0] table_data;
    logic        trace_reset_command;
    logic        sdram_reset_command;

    // register reset values, as in register_standin
    assign capture_start        = 1'b0;
    assign host_trigger         = 1'b0;
    assign train_start          = 1'b0;
    assign self_refresh_request = 1'b0;
    assign core_enable          = 8'hff;
    assign join_timeout         = 16'd1500;
    assign stall_limit          = 16'd600;
    assign steady_toggles       = 16'd63;
    assign count_enable         = 1'b0;
    assign post_count           = 32'h0100_0000;
    assign source_enable        = 3'b111;
    assign filter_core          = '0;
    assign filter_kind          = '0;
    assign filter_low           = '{4{32'h0}};
    assign filter_high          = '{4{32'h0}};
    assign filter_range_enable  = '0;
    assign match_enable         = 1'b1;
    assign pretrigger_count     = 32'd0;
    assign arm_mode             = 1'b1;
    assign line_polarity        = '0;
    assign arm_command          = 1'b0;
    assign disarm_command       = 1'b0;
    assign table_write          = 1'b0;
    assign table_address        = '0;
    assign table_data           = '0;
    assign trace_reset_command  = 1'b0;
    assign sdram_reset_command  = 1'b0;

    logic        stream_valid, stream_ready;
    logic [63:0] stream_record;
    logic [7:0][2:0] wr_count;
    logic [24:0] write_pointer;
    logic        wrapped;
    logic [15:0] epoch_count;
    logic [7:0][15:0] discard_count;
    logic [7:0][1:0] stream_state;
    logic        capture_done;
    logic        decode_rst;
    logic        decode_start;
    logic        clock_lost;
    logic        trained;
    logic        training_failed;
    logic [15:0] invalid_frames;
    logic [15:0] dropped_frames;

    assign stream_valid  = netlist.\core.stream_valid ;
    assign stream_ready  = netlist.\core.stream_ready ;
    assign stream_record = netlist.\core.stream_record ;
    assign wr_count      = netlist.\core.wr_count ;
    assign write_pointer = netlist.\core.write_pointer ;
    assign wrapped       = netlist.\core.wrapped ;
    assign epoch_count   = netlist.\core.epoch_count ;
    assign discard_count = netlist.\core.discard_count ;
    assign stream_state  = netlist.\core.stream_state ;
    assign capture_done  = netlist.\core.capture_done ;
    assign decode_rst    = netlist.\core.decode_rst ;
    assign decode_start  = netlist.\core.decode_start ;
    assign clock_lost    = netlist.\core.clock_lost ;
    assign trained       = netlist.\core.trained ;
    assign training_failed = netlist.\core.training_failed ;
    assign invalid_frames  = netlist.\core.invalid_frames ;
    assign dropped_frames  = netlist.\core.dropped_frames ;

    if (1) begin : sdram
      logic        triggered;
      logic [24:0] trigger_position;

      assign triggered        = netlist.\core.sdram.triggered ;
      assign trigger_position = netlist.\core.sdram.trigger_position ;
    end

    // An unpacked array of the RTL is one vector in the netlist, with
    // element 0 in its top bits.
    if (1) begin : trigger
      logic [63:0] table_data_q [16];
      logic [31:0] core_drop_count [8];
      logic [31:0] range_drop_count [4];
      logic [31:0] match_hit_count [8];
      logic [31:0] error_line_count;
      logic [31:0] watchdog_line_count;
      logic [31:0] ignored_count;
      logic [2:0]  trigger_state;

      for (genvar word = 0; word < 16; word++) begin : gen_word
        assign table_data_q[word] = netlist.\core.trigger.table_data_q [64 * (15 - word) +: 64];
      end
      for (genvar index = 0; index < 8; index++) begin : gen_core
        assign core_drop_count[index] = netlist.\core.trigger.core_drop_count [32 * (7 - index) +: 32];
        assign match_hit_count[index] = netlist.\core.trigger.match_hit_count [32 * (7 - index) +: 32];
      end
      for (genvar index = 0; index < 4; index++) begin : gen_range
        assign range_drop_count[index] = netlist.\core.trigger.range_drop_count [32 * (3 - index) +: 32];
      end
      assign error_line_count    = netlist.\core.trigger.error_line_count ;
      assign watchdog_line_count = netlist.\core.trigger.watchdog_line_count ;
      assign ignored_count       = netlist.\core.trigger.ignored_count ;
      assign trigger_state       = netlist.\core.trigger.trigger_state ;
    end

    if (1) begin : capture
      logic [16:0][6:0] lane_tap;
      logic [16:0][2:0] lane_slip;
      logic [7:0]       training_attempts;

      assign lane_tap          = netlist.\core.capture.lane_tap ;
      assign lane_slip         = netlist.\core.capture.lane_slip ;
      assign training_attempts = netlist.\core.capture.training_attempts ;

      if (1) begin : divider
        logic [2:0][3:0] copy_q;

        assign copy_q = netlist.\core.capture.divider.copy_q ;
      end
    end
  end

  // The decode-domain request is a stand-in port of the netlist, and the
  // others are the netlist's own nets.
  logic [5:0] domain_reset_request;

  assign domain_reset_request[0]   = netlist.\core.trace_reset_request ;
  assign domain_reset_request[1]   = 1'b0;
  assign domain_reset_request[5:2] = '0;

  // nets that the testbench reads at the top
  logic decode_clk, sdram_core_clk, pll_locked, trace_rst, sdram_rst, sdram_dq_oe, eth_mdio_oe;

  assign decode_clk     = netlist.decode_clk;
  assign sdram_core_clk = netlist.sdram_core_clk;
  assign pll_locked     = netlist.pll_locked;
  assign trace_rst      = netlist.trace_rst;
  assign sdram_rst      = netlist.sdram_rst;
  assign sdram_dq_oe    = netlist.sdram_dq_oe;
  assign eth_mdio_oe    = netlist.eth_mdio_oe;

  eltanin_netlist netlist (
    .osc_clk                  (osc_clk),
    .trace_clk                (trace_clk),
    .trace_lane               (trace_lane),
    .trace_frame              (trace_frame),
    .proc_error               (proc_error),
    .proc_watchdog            (proc_watchdog),
    .eth_rxc                  (eth_rxc),
    .eth_rxd                  (eth_rxd),
    .eth_rx_ctl               (eth_rx_ctl),
    .eth_txc                  (eth_txc),
    .eth_txd                  (eth_txd),
    .eth_tx_ctl               (eth_tx_ctl),
    .eth_mdc                  (eth_mdc),
    .eth_mdio                 (eth_mdio),
    .eth_reset_n              (eth_reset_n),
    .eth_int_n                (eth_int_n),
    .sdram_clk                (sdram_clk),
    .sdram_cke                (sdram_cke),
    .sdram_cs_n               (sdram_cs_n),
    .sdram_ras_n              (sdram_ras_n),
    .sdram_cas_n              (sdram_cas_n),
    .sdram_we_n               (sdram_we_n),
    .sdram_ba                 (sdram_ba),
    .sdram_a                  (sdram_a),
    .sdram_dq                 (sdram_dq),
    .sdram_dqm                (sdram_dqm),
    .reload_n                 (reload_n),
    .led                      (led),
    .standin_capture_start        (core.capture_start),
    .standin_host_trigger         (core.host_trigger),
    .standin_train_start          (core.train_start),
    .standin_self_refresh_request (core.self_refresh_request),
    .standin_core_enable          (core.core_enable),
    .standin_join_timeout         (core.join_timeout),
    .standin_stall_limit          (core.stall_limit),
    .standin_steady_toggles       (core.steady_toggles),
    .standin_count_enable         (core.count_enable),
    .standin_post_count           (core.post_count),
    .standin_source_enable        (core.source_enable),
    .standin_filter_core          (core.filter_core),
    .standin_filter_kind          (core.filter_kind),
    .standin_filter_low           ({core.filter_low[3], core.filter_low[2], core.filter_low[1], core.filter_low[0]}),
    .standin_filter_high          ({core.filter_high[3], core.filter_high[2], core.filter_high[1], core.filter_high[0]}),
    .standin_filter_range_enable  (core.filter_range_enable),
    .standin_match_enable         (core.match_enable),
    .standin_pretrigger_count     (core.pretrigger_count),
    .standin_arm_mode             (core.arm_mode),
    .standin_line_polarity        (core.line_polarity),
    .standin_arm_command          (core.arm_command),
    .standin_disarm_command       (core.disarm_command),
    .standin_table_write          (core.table_write),
    .standin_table_address        (core.table_address),
    .standin_table_data           (core.table_data),
    .standin_decode_reset_request (domain_reset_request[1]),
    .standin_trace_reset_command  (core.trace_reset_command),
    .standin_sdram_reset_command  (core.sdram_reset_command),
    .inject_ff                (inject_ff),
    .inject_ram               (inject_ram),
    .inject_bit               (inject_bit),
    .inject_strobe            (inject_strobe),
    .inject_clock             (inject_clock)
  );

endmodule
