// Ethernet host link
module host_link (
  // RGMII receive, after the IDDRX1F cells
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic [7:0]  rgmii_rx_data,
  input  logic [1:0]  rgmii_rx_ctl,

  // RGMII transmit, to the ODDRX1F cells
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  output logic [7:0]  rgmii_tx_data,
  output logic [1:0]  rgmii_tx_ctl,

  // addresses from the registers, eth_tx_clk
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,

  // register bus master
  input  logic        bus_clk,
  input  logic        bus_rst,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_ack,
  input  logic        bus_err,

  // capture readout, sdram_clk
  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        readout_start,
  output logic [24:0] readout_offset,
  output logic [25:0] readout_count,
  input  logic        readout_write,
  input  logic [71:0] readout_word,
  output logic        readout_ready,
  input  logic        readout_cut,

  // events, one cycle each in their own clock
  output logic        rx_frame_good,
  output logic        rx_fcs_error,
  output logic        rx_overflow,
  output logic        arp_reply,
  output logic        request_executed,
  output logic        request_replayed,
  output logic        error_reply,
  output logic        frame_ignored,
  output logic        frame_sent,
  output logic        block_datagram,

  // status, eth_tx_clk
  output logic        sequence_held,
  output logic [31:0] last_sequence,
  output logic        block_running,
  output logic        rx_vote_mismatch,
  output logic        tx_vote_mismatch,
  output logic        bus_vote_mismatch,
  output logic        sdram_vote_mismatch
);

  // joint resets of the receive FIFO, the bridge and the block request
  logic fifo_rx_rst;
  logic fifo_tx_rst;
  logic bridge_tx_rst;
  logic bridge_bus_rst;
  logic request_tx_rst;
  logic request_sdram_rst;

  reset_sync fifo_rx_reset (.clk(eth_rx_clk), .rst_in(eth_rx_rst || eth_tx_rst), .rst_out(fifo_rx_rst));
  reset_sync fifo_tx_reset (.clk(eth_tx_clk), .rst_in(eth_rx_rst || eth_tx_rst), .rst_out(fifo_tx_rst));
  reset_sync bridge_tx_reset (.clk(eth_tx_clk), .rst_in(eth_tx_rst || bus_rst), .rst_out(bridge_tx_rst));
  reset_sync bridge_bus_reset (.clk(bus_clk), .rst_in(eth_tx_rst || bus_rst), .rst_out(bridge_bus_rst));
  reset_sync request_tx_reset (.clk(eth_tx_clk), .rst_in(eth_tx_rst || sdram_rst), .rst_out(request_tx_rst));
  reset_sync request_sdram_reset (.clk(sdram_clk), .rst_in(eth_tx_rst || sdram_rst), .rst_out(request_sdram_rst));

  // receive MAC and frame FIFO
  logic        fifo_open;
  logic        fifo_write;
  logic [7:0]  fifo_data;
  logic [4:0]  fifo_check;
  logic        fifo_commit;
  logic [15:0] fifo_length;
  logic        fifo_ready;
  logic [2:0]  rx_valid;
  logic [7:0]  rx_data;
  logic        rx_damaged;
  logic        rx_pop;
  logic        receive_mismatch;
  logic        fifo_write_mismatch;
  logic        fifo_read_mismatch;

  rgmii_receive receive (
    .clk            (eth_rx_clk),
    .rst            (eth_rx_rst),
    .rgmii_data     (rgmii_rx_data),
    .rgmii_ctl      (rgmii_rx_ctl),
    .fifo_open      (fifo_open),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_check     (fifo_check),
    .fifo_commit    (fifo_commit),
    .fifo_length    (fifo_length),
    .fifo_ready     (fifo_ready),
    .frame_good     (rx_frame_good),
    .frame_bad_fcs  (rx_fcs_error),
    .frame_overflow (rx_overflow),
    .vote_mismatch  (receive_mismatch)
  );

  frame_fifo receive_fifo (
    .wr_clk           (eth_rx_clk),
    .wr_rst           (fifo_rx_rst),
    .wr_open          (fifo_open),
    .wr_en            (fifo_write),
    .wr_data          (fifo_data),
    .wr_check         (fifo_check),
    .wr_commit        (fifo_commit),
    .wr_length        (fifo_length),
    .wr_ready         (fifo_ready),
    .rd_clk           (eth_tx_clk),
    .rd_rst           (fifo_tx_rst),
    .rd_pop           (rx_pop),
    .rd_valid         (rx_valid),
    .rd_data          (rx_data),
    .rd_damaged       (rx_damaged),
    .wr_vote_mismatch (fifo_write_mismatch),
    .rd_vote_mismatch (fifo_read_mismatch)
  );

  // register bridge
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        bridge_mismatch;

  /* verilator lint_off PINCONNECTEMPTY */
  register_bridge bridge (
    .host_clk       (eth_tx_clk),
    .host_rst       (bridge_tx_rst),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ready   (),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .bus_clk        (bus_clk),
    .bus_rst        (bus_rst),
    .bus_pair_rst   (bridge_bus_rst),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata),
    .bus_ack        (bus_ack),
    .bus_err        (bus_err),
    .vote_mismatch  (bridge_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // block read request and readout FIFO
  logic        block_start;
  logic [24:0] block_offset;
  logic [25:0] block_count;
  logic        block_busy;
  logic        block_cut;
  logic [2:0]  readout_read;
  logic [2:0]  readout_valid;
  logic [71:0] readout_data;
  logic [2:0]  readout_write_ready;
  logic [2:0]  readout_write_clear;
  logic [2:0]  readout_read_clear;
  logic        request_mismatch;
  logic        readout_write_mismatch;
  logic        readout_read_mismatch;

  readout_control request (
    .host_clk       (eth_tx_clk),
    .host_rst       (request_tx_rst),
    .start          (block_start),
    .offset         (block_offset),
    .count          (block_count),
    .busy           (block_busy),
    .cut            (block_cut),
    .sdram_clk      (sdram_clk),
    .sdram_rst      (sdram_rst),
    .sdram_pair_rst (request_sdram_rst),
    .readout_start  (readout_start),
    .readout_offset (readout_offset),
    .readout_count  (readout_count),
    .readout_cut    (readout_cut),
    .fifo_clear     (readout_write_clear),
    .vote_mismatch  (request_mismatch)
  );

  // The read side holds the FIFO in its joint reset while a request is on
  // its way, so no word of an abandoned read is sent. The instance is kept,
  // so that synthesis maps its pointer logic on its own, as shallow as the
  // FIFO's slowest path needs and not as deep as the engine's.
  (* keep_hierarchy *)
  async_fifo #(.WIDTH(72), .DEPTH(512)) readout_fifo (
    .wr_clk           (sdram_clk),
    .wr_rst           (sdram_rst),
    .wr_en            ({3{readout_write}}),
    .wr_data          (readout_word),
    .wr_ready         (readout_write_ready),
    .wr_clear         (readout_write_clear),
    .rd_clk           (eth_tx_clk),
    .rd_rst           (eth_tx_rst),
    .rd_hold          (block_busy),
    .rd_en            (readout_read),
    .rd_data          (readout_data),
    .rd_valid         (readout_valid),
    .rd_clear         (readout_read_clear),
    .wr_vote_mismatch (readout_write_mismatch),
    .rd_vote_mismatch (readout_read_mismatch)
  );

  assign readout_ready = readout_write_ready[0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_ready;
  assign unused_ready = ^readout_write_ready[2:1];
  /* verilator lint_on UNUSEDSIGNAL */

  // protocol engine and transmit MAC
  logic       tx_valid;
  logic [7:0] tx_data;
  logic       tx_last;
  logic       tx_ready;
  logic       tx_ready_next;
  logic       engine_mismatch;
  logic       transmit_mismatch;

  host_engine engine (
    .clk                  (eth_tx_clk),
    .rst                  (eth_tx_rst),
    .mac_address          (mac_address),
    .ip_address           (ip_address),
    .udp_port             (udp_port),
    .rx_valid             (rx_valid),
    .rx_data              (rx_data),
    .rx_damaged           (rx_damaged),
    .rx_pop               (rx_pop),
    .tx_valid             (tx_valid),
    .tx_data              (tx_data),
    .tx_last              (tx_last),
    .tx_ready             (tx_ready),
    .tx_ready_next        (tx_ready_next),
    .access_start         (access_start),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_error         (access_error),
    .access_rdata         (access_rdata),
    .block_start          (block_start),
    .block_offset         (block_offset),
    .block_count          (block_count),
    .block_busy           (block_busy),
    .block_cut            (block_cut),
    .readout_read         (readout_read),
    .readout_valid        (readout_valid),
    .readout_word         (readout_data),
    .readout_clear        (readout_read_clear),
    .event_arp_reply      (arp_reply),
    .event_request        (request_executed),
    .event_replay         (request_replayed),
    .event_error_reply    (error_reply),
    .event_ignored        (frame_ignored),
    .event_block_datagram (block_datagram),
    .sequence_held        (sequence_held),
    .last_sequence        (last_sequence),
    .block_running        (block_running),
    .vote_mismatch        (engine_mismatch)
  );

  rgmii_transmit transmit (
    .clk           (eth_tx_clk),
    .rst           (eth_tx_rst),
    .frame_valid   (tx_valid),
    .frame_data    (tx_data),
    .frame_last    (tx_last),
    .frame_ready   (tx_ready),
    .frame_ready_next (tx_ready_next),
    .rgmii_data    (rgmii_tx_data),
    .rgmii_ctl     (rgmii_tx_ctl),
    .frame_sent    (frame_sent),
    .vote_mismatch (transmit_mismatch)
  );

  assign rx_vote_mismatch    = receive_mismatch || fifo_write_mismatch;
  assign tx_vote_mismatch    = fifo_read_mismatch || engine_mismatch || transmit_mismatch || readout_read_mismatch;
  assign bus_vote_mismatch   = bridge_mismatch;
  assign sdram_vote_mismatch = request_mismatch || readout_write_mismatch;

endmodule
