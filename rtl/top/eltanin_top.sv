// eltanin-tp top level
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

  logic        decode_clk;
  logic        sdram_core_clk;
  logic        bus_clk;
  logic        eth_tx_clk;
  logic        pll_locked;
  logic        trace_rst;
  logic        decode_rst;
  logic        sdram_rst;
  logic        bus_rst;
  logic        eth_rx_rst;
  logic        eth_tx_rst;
  logic [5:0]  domain_reset_request;
  logic        trace_reset_request;
  logic        sdram_reset_ready;

  logic [16:0] lane_pin;
  logic [16:0] lane_delayed;
  logic [16:0] delay_loadn;
  logic [16:0] delay_move;
  logic [16:0] delay_direction;
  logic [16:0] delay_cflag;

  logic [71:0] sdram_dq_out;
  logic [71:0] sdram_dq_in;
  logic        sdram_dq_oe;

  logic [7:0]  rgmii_rx_data;
  logic [1:0]  rgmii_rx_ctl;
  logic [7:0]  rgmii_tx_data;
  logic [1:0]  rgmii_tx_ctl;
  logic        eth_mdio_out;
  logic        eth_mdio_oe;
  logic        reload_request;

  // clocks and resets
  clock_reset clocks (
    .osc_clk              (osc_clk),
    .trace_clk            (trace_clk),
    .eth_rx_clk           (eth_rxc),
    .domain_reset_request (domain_reset_request),
    .trace_reset_request  (trace_reset_request),
    .sdram_reset_ready    (sdram_reset_ready),
    .decode_clk           (decode_clk),
    .sdram_clk            (sdram_core_clk),
    .bus_clk              (bus_clk),
    .eth_tx_clk           (eth_tx_clk),
    .pll_locked           (pll_locked),
    .trace_rst            (trace_rst),
    .decode_rst           (decode_rst),
    .sdram_rst            (sdram_rst),
    .bus_rst              (bus_rst),
    .eth_rx_rst           (eth_rx_rst),
    .eth_tx_rst           (eth_tx_rst)
  );

  // trace lane delays
  assign lane_pin = {trace_frame, trace_lane};

  for (genvar lane = 0; lane < 17; lane++) begin : gen_lane_delay
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (lane_pin[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (lane_delayed[lane]),
      .CFLAG     (delay_cflag[lane])
    );
  end

  // SDRAM clock, in phase with the controller clock
  ODDRX1F sdram_clock_out (
    .SCLK (sdram_core_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // SDRAM data
  assign sdram_dq    = sdram_dq_oe ? sdram_dq_out : 'z;
  assign sdram_dq_in = sdram_dq;

  // RGMII receive, rising-edge nibble in [3:0]
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_rx_data
    IDDRX1F rx_data (
      .D    (eth_rxd[bit_index]),
      .SCLK (eth_rxc),
      .RST  (1'b0),
      .Q0   (rgmii_rx_data[bit_index]),
      .Q1   (rgmii_rx_data[bit_index + 4])
    );
  end

  IDDRX1F rx_control (
    .D    (eth_rx_ctl),
    .SCLK (eth_rxc),
    .RST  (1'b0),
    .Q0   (rgmii_rx_ctl[0]),
    .Q1   (rgmii_rx_ctl[1])
  );

  // RGMII transmit; the PHY adds the clock delay
  ODDRX1F tx_clock_out (
    .SCLK (eth_tx_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (eth_txc)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_tx_data
    ODDRX1F tx_data (
      .SCLK (eth_tx_clk),
      .RST  (1'b0),
      .D0   (rgmii_tx_data[bit_index]),
      .D1   (rgmii_tx_data[bit_index + 4]),
      .Q    (eth_txd[bit_index])
    );
  end

  ODDRX1F tx_control (
    .SCLK (eth_tx_clk),
    .RST  (1'b0),
    .D0   (rgmii_tx_ctl[0]),
    .D1   (rgmii_tx_ctl[1]),
    .Q    (eth_tx_ctl)
  );

  // management data
  assign eth_mdio = eth_mdio_oe ? eth_mdio_out : 1'bz;

  // reload drives PROGRAMN low
  assign reload_n = !reload_request;

  eltanin_core core (
    .trace_clk            (trace_clk),
    .decode_clk           (decode_clk),
    .sdram_clk            (sdram_core_clk),
    .bus_clk              (bus_clk),
    .eth_tx_clk           (eth_tx_clk),
    .eth_rx_clk           (eth_rxc),
    .trace_rst            (trace_rst),
    .decode_rst           (decode_rst),
    .sdram_rst            (sdram_rst),
    .bus_rst              (bus_rst),
    .eth_tx_rst           (eth_tx_rst),
    .eth_rx_rst           (eth_rx_rst),
    .domain_reset_request (domain_reset_request),
    .trace_reset_request  (trace_reset_request),
    .sdram_reset_ready    (sdram_reset_ready),
    .pll_locked           (pll_locked),
    .lane_delayed         (lane_delayed),
    .delay_loadn          (delay_loadn),
    .delay_move           (delay_move),
    .delay_direction      (delay_direction),
    .delay_cflag          (delay_cflag),
    .proc_error           (proc_error),
    .proc_watchdog        (proc_watchdog),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq_out         (sdram_dq_out),
    .sdram_dq_oe          (sdram_dq_oe),
    .sdram_dq_in          (sdram_dq_in),
    .rgmii_rx_data        (rgmii_rx_data),
    .rgmii_rx_ctl         (rgmii_rx_ctl),
    .rgmii_tx_data        (rgmii_tx_data),
    .rgmii_tx_ctl         (rgmii_tx_ctl),
    .eth_mdc              (eth_mdc),
    .eth_mdio_out         (eth_mdio_out),
    .eth_mdio_oe          (eth_mdio_oe),
    .eth_mdio_in          (eth_mdio),
    .eth_reset_n          (eth_reset_n),
    .eth_int_n            (eth_int_n),
    .reload_request       (reload_request),
    .led                  (led)
  );

endmodule
