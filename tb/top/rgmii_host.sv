// RGMII host model (idle link)
`timescale 1ns / 1ps
module rgmii_host #(
  parameter real PPM = 20.0
) (
  output logic       eth_rxc,
  output logic [3:0] eth_rxd,
  output logic       eth_rx_ctl,
  input  logic       eth_txc,
  input  logic [3:0] eth_txd,
  input  logic       eth_tx_ctl,
  input  logic       eth_reset_n,
  output logic       eth_int_n
);

  // The receive side sends inter-frame idle only; requests come with the
  // host link. The transmit side counts frames so a stray one is seen.
  longint frames_seen    = 0;
  longint txc_edges      = 0;
  bit     in_frame       = 1'b0;

  initial begin
    real half;
    real edge_time;
    eth_rxc    = 1'b0;
    eth_rxd    = 4'h0;
    eth_rx_ctl = 1'b0;
    eth_int_n  = 1'b1;
    half       = 4.0 * (1.0 + PPM * 1.0e-6);
    edge_time  = 0.0;
    forever begin
      edge_time = edge_time + half;
      #(edge_time - $realtime) eth_rxc = ~eth_rxc;
    end
  end

  // frame starts on the transmit side
  always @(posedge eth_txc) begin
    txc_edges++;
    if (eth_tx_ctl && !in_frame) frames_seen++;
    in_frame <= eth_tx_ctl;
  end

  function automatic void report();
    $display("RGMII: %0d transmit clock edges, %0d frames sent by the probe, PHY reset %s",
             txc_edges, frames_seen, eth_reset_n ? string'("released") : string'("held"));
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_data;
  assign unused_data = ^eth_txd;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
