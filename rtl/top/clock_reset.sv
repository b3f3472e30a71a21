// Clock generation and domain resets
module clock_reset (
  input  logic       osc_clk,
  input  logic       trace_clk,
  input  logic       eth_rx_clk,
  input  logic [5:0] domain_reset_request,
  input  logic       trace_reset_request,
  input  logic       sdram_reset_ready,
  output logic       decode_clk,
  output logic       sdram_clk,
  output logic       bus_clk,
  output logic       eth_tx_clk,
  output logic       pll_locked,
  output logic       trace_rst,
  output logic       decode_rst,
  output logic       sdram_rst,
  output logic       bus_rst,
  output logic       eth_rx_rst,
  output logic       eth_tx_rst
);

  logic pll_a_locked;
  logic pll_b_locked;

  // PLL A: 25 MHz x 24 = VCO 600 MHz, /8 decode, /6 sdram, /12 bus
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "75" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (3),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (8),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (12),
    .CLKOS2_CPHASE   (4),
    .CLKOS2_FPHASE   (0)
  ) pll_a (
    .CLKI         (osc_clk),
    .CLKFB        (decode_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (decode_clk),
    .CLKOS        (sdram_clk),
    .CLKOS2       (bus_clk),
    .CLKOS3       (),
    .LOCK         (pll_a_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PLL B: 25 MHz x 25 = VCO 625 MHz, /5 Ethernet transmit
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0)
  ) pll_b (
    .CLKI         (osc_clk),
    .CLKFB        (eth_tx_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eth_tx_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign pll_locked = pll_a_locked & pll_b_locked;

  // hold every domain in reset until both PLLs lock
  // Request order: trace, decode, sdram, bus, eth_rx, eth_tx. The trace
  // domain is also held while the trace clock is lost.
  // The resets of the three large domains drive thousands of flip-flops, so
  // each goes through a DCCA onto a global net instead of fabric routing.
  // Every synchronizer takes the raw lock and request signals, because each
  // of its three chains must work out its own set condition.
  logic [1:0] locked;
  logic       trace_rst_local;
  logic       decode_rst_local;
  logic       sdram_rst_local;

  assign locked = {pll_b_locked, pll_a_locked};

  reset_sync #(.VOTED(1'b1), .REQUESTS(2)) trace_reset (
    .clk     (trace_clk),
    .locked  (locked),
    .request ({trace_reset_request, domain_reset_request[0]}),
    .ready   (1'b1),
    .rst_out (trace_rst_local)
  );

  DCCA trace_reset_buffer (
    .CLKI (trace_rst_local),
    .CE   (1'b1),
    .CLKO (trace_rst)
  );

  reset_sync #(.VOTED(1'b1)) decode_reset (
    .clk     (decode_clk),
    .locked  (locked),
    .request (domain_reset_request[1]),
    .ready   (1'b1),
    .rst_out (decode_rst_local)
  );

  DCCA decode_reset_buffer (
    .CLKI (decode_rst_local),
    .CE   (1'b1),
    .CLKO (decode_rst)
  );

  // reset the sdram domain once its devices are in self-refresh
  reset_sync #(.VOTED(1'b1)) sdram_reset (
    .clk     (sdram_clk),
    .locked  (locked),
    .request (domain_reset_request[2]),
    .ready   (sdram_reset_ready),
    .rst_out (sdram_rst_local)
  );

  DCCA sdram_reset_buffer (
    .CLKI (sdram_rst_local),
    .CE   (1'b1),
    .CLKO (sdram_rst)
  );

  reset_sync #(.VOTED(1'b1)) bus_reset (
    .clk     (bus_clk),
    .locked  (locked),
    .request (domain_reset_request[3]),
    .ready   (1'b1),
    .rst_out (bus_rst)
  );

  reset_sync #(.VOTED(1'b1)) eth_rx_reset (
    .clk     (eth_rx_clk),
    .locked  (locked),
    .request (domain_reset_request[4]),
    .ready   (1'b1),
    .rst_out (eth_rx_rst)
  );

  reset_sync #(.VOTED(1'b1)) eth_tx_reset (
    .clk     (eth_tx_clk),
    .locked  (locked),
    .request (domain_reset_request[5]),
    .ready   (1'b1),
    .rst_out (eth_tx_rst)
  );

endmodule
