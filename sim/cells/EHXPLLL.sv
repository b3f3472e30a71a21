// EHXPLLL simulation model
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);


  // The model measures the reference period at every rising edge and derives
  // each output from it, so a drifting oscillator drifts every output with it.
  // Lock is asserted after LOCK_EDGES steady reference edges (+pll_lock_edges=N
  // shortens or lengthens it) and drops when the reference stops.

  localparam real VCO_MIN = 400.0;
  localparam real VCO_MAX = 800.0;

  // Compare a string variable, not the parameter, because Icarus 13 aborts on
  // a constant compare of strings of different lengths.
  function automatic int feedback_divider();
    string path;
    path = FEEDBK_PATH;
    if (path == "CLKOS")  return CLKOS_DIV;
    if (path == "CLKOS2") return CLKOS2_DIV;
    if (path == "CLKOS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  real reference_period = 0.0;
  real last_reference   = -1.0;
  int  steady_edges     = 0;
  int  lock_edges       = 64;
  bit  reference_lost   = 1'b0;
  logic op = 1'b0, os = 1'b0, os2 = 1'b0, os3 = 1'b0;

  initial begin
    if (!$value$plusargs("pll_lock_edges=%d", lock_edges)) lock_edges = 64;
  end

  // measure reference
  always @(posedge CLKI) begin
    if (last_reference >= 0.0) begin
      if (reference_period > 0.0 &&
          (($realtime - last_reference) > 1.01 * reference_period ||
           ($realtime - last_reference) < 0.99 * reference_period))
        steady_edges <= 0;
      else if (steady_edges < lock_edges)
        steady_edges <= steady_edges + 1;
      reference_period = $realtime - last_reference;
    end
    last_reference = $realtime;
    reference_lost = 1'b0;
  end

  // check VCO range once the reference is known
  initial begin
    real vco;
    wait (reference_period > 0.0);
    vco = 1000.0 / reference_period / CLKI_DIV * CLKFB_DIV * feedback_divider();
    if (vco < VCO_MIN || vco > VCO_MAX)
      $error("EHXPLLL %m: VCO %0.1f MHz is outside %0.0f..%0.0f MHz", vco, VCO_MIN, VCO_MAX);
  end

  // watch for a stopped reference
  initial begin
    forever begin
      if (reference_period > 0.0) begin
        #(4.0 * reference_period);
        if ($realtime - last_reference > 3.0 * reference_period) begin
          reference_lost = 1'b1;
          steady_edges   = 0;
        end
      end else begin
        #10.0;
      end
    end
  end

  // output period from the current reference
  function automatic real output_half(input int divider);
    return reference_period * CLKI_DIV * divider / (2.0 * CLKFB_DIV * feedback_divider());
  endfunction

  // generate outputs on an exact real-time grid to avoid rounding drift
  initial begin
    real edge_time;
    wait (reference_period > 0.0);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + output_half(CLKOP_DIV);
      #(edge_time - $realtime) op = ~op;
    end
  end

  initial begin
    real edge_time;
    wait (reference_period > 0.0);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + output_half(CLKOS_DIV);
      #(edge_time - $realtime) os = ~os;
    end
  end

  initial begin
    real edge_time;
    wait (reference_period > 0.0);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + output_half(CLKOS2_DIV);
      #(edge_time - $realtime) os2 = ~os2;
    end
  end

  initial begin
    real edge_time;
    wait (reference_period > 0.0);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + output_half(CLKOS3_DIV);
      #(edge_time - $realtime) os3 = ~os3;
    end
  end

  assign CLKOP    = (CLKOP_ENABLE  == "ENABLED") ? op  : 1'b0;
  assign CLKOS    = (CLKOS_ENABLE  == "ENABLED") ? os  : 1'b0;
  assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") ? os2 : 1'b0;
  assign CLKOS3   = (CLKOS3_ENABLE == "ENABLED") ? os3 : 1'b0;
  assign LOCK     = !RST && !reference_lost && steady_edges >= lock_edges;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;


endmodule
