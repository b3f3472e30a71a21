// Host link unit testbench
`timescale 1ns / 1ps
module tb_host_link;
  import eltanin_pkg::*;
  import host_pkg::*;

  localparam logic [47:0] PROBE_MAC  = 48'h02454c544e01;
  localparam logic [31:0] PROBE_IP   = 32'ha9fe0002;
  localparam logic [15:0] PROBE_PORT = 16'd17748;
  localparam logic [47:0] HOST_MAC   = 48'h020000000010;
  localparam logic [31:0] HOST_IP    = 32'ha9fe0001;
  localparam logic [15:0] HOST_PORT  = 16'd40000;

  // register model map: the sdram block can be put in reset, 0x0700 never
  // answers, nothing answers above 0x07FF
  localparam logic [15:0] SCRATCH      = 16'h0002;
  localparam logic [15:0] SDRAM_BASE   = 16'h0500;
  localparam logic [15:0] SILENT_BASE  = 16'h0700;
  localparam logic [15:0] MISSING_BASE = 16'h0800;

  // ---------------------------------------------------------------- clocks and resets

  logic eth_rx_clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic bus_clk    = 1'b0;
  logic sdram_clk  = 1'b0;
  bit   bus_clock_running = 1'b1;

  // the PHY's receive clock runs 100 ppm slow against the transmit clock
  always #4.0004 eth_rx_clk = ~eth_rx_clk;
  always #4 eth_tx_clk = ~eth_tx_clk;
  always #10 if (bus_clock_running) bus_clk = ~bus_clk;
  always #5 sdram_clk = ~sdram_clk;

  logic eth_rx_rst = 1'b1;
  logic eth_tx_rst = 1'b1;
  logic bus_rst    = 1'b1;
  logic sdram_rst  = 1'b1;

  // ---------------------------------------------------------------- pins and I/O cells

  logic       eth_rx_ctl = 1'b0;
  logic [3:0] eth_rxd    = 4'h0;
  logic       eth_txc;
  logic [3:0] eth_txd;
  logic       eth_tx_ctl;

  logic [7:0] rgmii_rx_data;
  logic [1:0] rgmii_rx_ctl;
  logic [7:0] rgmii_tx_data;
  logic [1:0] rgmii_tx_ctl;

  for (genvar b = 0; b < 4; b++) begin : gen_rx_data
    IDDRX1F rx_data (.D(eth_rxd[b]), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rgmii_rx_data[b]), .Q1(rgmii_rx_data[b + 4]));
  end
  IDDRX1F rx_control (.D(eth_rx_ctl), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rgmii_rx_ctl[0]), .Q1(rgmii_rx_ctl[1]));

  ODDRX1F tx_clock (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));
  for (genvar b = 0; b < 4; b++) begin : gen_tx_data
    ODDRX1F tx_data (.SCLK(eth_tx_clk), .RST(1'b0), .D0(rgmii_tx_data[b]), .D1(rgmii_tx_data[b + 4]), .Q(eth_txd[b]));
  end
  ODDRX1F tx_control (.SCLK(eth_tx_clk), .RST(1'b0), .D0(rgmii_tx_ctl[0]), .D1(rgmii_tx_ctl[1]), .Q(eth_tx_ctl));

  // ---------------------------------------------------------------- device under test

  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata = '0;
  logic        bus_ack   = 1'b0;
  logic        bus_err   = 1'b0;

  logic        readout_start;
  logic [24:0] readout_offset;
  logic [25:0] readout_count;
  logic        readout_write;
  logic [71:0] readout_word;
  logic        readout_ready;
  logic        readout_cut   = 1'b0;

  logic        rx_frame_good;
  logic        rx_fcs_error;
  logic        rx_overflow;
  logic        arp_reply;
  logic        request_executed;
  logic        request_replayed;
  logic        error_reply;
  logic        frame_ignored;
  logic        frame_sent;
  logic        block_datagram;
  logic        sequence_held;
  logic [31:0] last_sequence;
  logic        block_running;
  logic        rx_vote_mismatch;
  logic        tx_vote_mismatch;
  logic        bus_vote_mismatch;
  logic        sdram_vote_mismatch;

  host_link dut (
    .eth_rx_clk, .eth_rx_rst, .rgmii_rx_data, .rgmii_rx_ctl,
    .eth_tx_clk, .eth_tx_rst, .rgmii_tx_data, .rgmii_tx_ctl,
    .mac_address (PROBE_MAC), .ip_address (PROBE_IP), .udp_port (PROBE_PORT),
    .bus_clk, .bus_rst, .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_rdata, .bus_ack, .bus_err,
    .sdram_clk, .sdram_rst, .readout_start, .readout_offset, .readout_count, .readout_write,
    .readout_word, .readout_ready, .readout_cut,
    .rx_frame_good, .rx_fcs_error, .rx_overflow, .arp_reply, .request_executed, .request_replayed,
    .error_reply, .frame_ignored, .frame_sent, .block_datagram, .sequence_held, .last_sequence,
    .block_running, .rx_vote_mismatch, .tx_vote_mismatch, .bus_vote_mismatch, .sdram_vote_mismatch
  );

  // ---------------------------------------------------------------- event counts

  int count_good      = 0;
  int count_fcs       = 0;
  int count_overflow  = 0;
  int count_ignored   = 0;
  int count_executed  = 0;
  int count_replayed  = 0;
  int count_errors    = 0;
  int count_datagrams = 0;
  int count_mismatch  = 0;

  always @(posedge eth_rx_clk) begin
    if (rx_frame_good) count_good++;
    if (rx_fcs_error) count_fcs++;
    if (rx_overflow) count_overflow++;
    if (rx_vote_mismatch) count_mismatch++;
  end

  always @(posedge eth_tx_clk) begin
    if (frame_ignored) count_ignored++;
    if (request_executed) count_executed++;
    if (request_replayed) count_replayed++;
    if (error_reply) count_errors++;
    if (block_datagram) count_datagrams++;
    if (tx_vote_mismatch) count_mismatch++;
  end

  // ---------------------------------------------------------------- register model

  logic [31:0] registers    [65536];
  int          write_counts [65536];
  bit          sdram_in_reset = 1'b0;
  int          bus_accesses   = 0;

  initial begin
    for (int a = 0; a < 65536; a++) begin
      registers[a]    = {16'h5a00 ^ a[15:0], a[15:0]};
      write_counts[a] = 0;
    end
  end

  // random numbers, the same sequence under both simulators
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int random_range(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'(random_state[31:0] % 32'(high - low + 1));
  endfunction

  // With slow_target set, a read or write of an answering register ends
  // 150 to 250 cycles after bus_req, and bus_req is ignored until then. The
  // read data is taken at bus_req, so an answer handed to a later access
  // carries the wrong address's word.
  bit          slow_target = 1'b0;
  bit          slow_busy   = 1'b0;
  int          slow_wait   = 0;
  logic        slow_write;
  logic [15:0] slow_address;
  logic [31:0] slow_wdata;
  logic [31:0] slow_rdata;

  always @(posedge bus_clk) begin
    bus_ack <= 1'b0;
    bus_err <= 1'b0;
    if (slow_busy) begin
      if (slow_wait > 0) begin
        slow_wait--;
      end else begin
        slow_busy = 1'b0;
        bus_ack <= 1'b1;
        bus_rdata <= slow_rdata;
        if (slow_write) begin
          registers[slow_address] <= slow_wdata;
          write_counts[slow_address]++;
        end
      end
    end else if (bus_req && slow_target && bus_addr < MISSING_BASE && bus_addr[15:8] != SILENT_BASE[15:8]) begin
      bus_accesses++;
      slow_busy    = 1'b1;
      slow_wait    = random_range(150, 250) - 1;
      slow_write   = bus_write;
      slow_address = bus_addr;
      slow_wdata   = bus_wdata;
      slow_rdata   = registers[bus_addr];
    end else if (bus_req) begin
      bus_accesses++;
      if (bus_addr >= MISSING_BASE || (sdram_in_reset && bus_addr[15:8] == SDRAM_BASE[15:8])) begin
        bus_err <= 1'b1;
      end else if (bus_addr[15:8] != SILENT_BASE[15:8]) begin
        bus_ack <= 1'b1;
        if (bus_write) begin
          registers[bus_addr] <= bus_wdata;
          write_counts[bus_addr]++;
        end else begin
          bus_rdata <= registers[bus_addr];
        end
      end
    end
  end

  // ---------------------------------------------------------------- bus monitor

  // With bus_watch set, an access is open from bus_req to the bus_ack or
  // bus_err that ends it. Its fields must hold, and no bus_req may come,
  // until then.
  bit          bus_watch       = 1'b0;
  bit          access_open     = 1'b0;
  bit          open_changed    = 1'b0;
  logic        open_write;
  logic [15:0] open_address;
  logic [31:0] open_wdata;
  realtime     open_time;
  realtime     close_times [$];
  int          watched_requests = 0;
  int          changed_accesses = 0;
  int          early_requests   = 0;
  string       first_change     = "";
  string       first_request    = "";

  function automatic string fields_text(input logic write, input logic [15:0] address, input logic [31:0] wdata);
    return $sformatf("write %0d addr 0x%04h wdata 0x%08h", write, address, wdata);
  endfunction

  always @(posedge bus_clk) begin
    if (bus_watch && access_open) begin
      if (!open_changed && {bus_write, bus_addr, bus_wdata} != {open_write, open_address, open_wdata}) begin
        if (first_change == "")
          first_change = $sformatf("%s at %0.0f ns, %0.0f ns after a bus_req with %s",
                                   fields_text(bus_write, bus_addr, bus_wdata), $realtime, $realtime - open_time,
                                   fields_text(open_write, open_address, open_wdata));
        open_changed = 1'b1;
        changed_accesses++;
      end
      if (bus_req) begin
        if (first_request == "")
          first_request = $sformatf("bus_req for 0x%04h at %0.0f ns, %0.0f ns into the access to 0x%04h",
                                    bus_addr, $realtime, $realtime - open_time, open_address);
        early_requests++;
      end
      if (bus_ack || bus_err) begin
        access_open = 1'b0;
        close_times.push_back($realtime);
      end
    end else if (bus_watch && bus_req) begin
      access_open  = 1'b1;
      open_changed = 1'b0;
      open_write   = bus_write;
      open_address = bus_addr;
      open_wdata   = bus_wdata;
      open_time    = $realtime;
      watched_requests++;
    end
  end

  // ---------------------------------------------------------------- SDRAM readout model

  bit          read_active    = 1'b0;
  logic [24:0] read_address   = '0;
  logic [25:0] read_remaining = '0;
  int          read_starts    = 0;
  int          read_pause     = 0;
  int          write_percent  = 100;
  realtime     start_time     = 0;

  function automatic logic [63:0] held_data(input logic [24:0] address);
    return {7'd0, address, ~address[23:0], 8'ha5};
  endfunction

  // every 97th word has one flipped bit, every 211th word two
  function automatic logic [71:0] held_word(input logic [24:0] address);
    logic [63:0] data;
    logic [71:0] word;
    data = held_data(address);
    word = {secded_encode(data), data};
    if (address % 97 == 5) word[13] = ~word[13];
    if (address % 211 == 7) word[40:39] = ~word[40:39];
    return word;
  endfunction

  // The capture side offers a word on write_percent of the cycles of a
  // read and writes it only in a cycle in which readout_ready is high.
  bit write_offer = 1'b0;

  assign readout_write = write_offer && readout_ready && !readout_cut && !sdram_rst;
  assign readout_word  = held_word(read_address);

  always @(posedge sdram_clk) begin
    if (sdram_rst || readout_cut) begin
      read_active <= 1'b0;
      write_offer <= 1'b0;
    end else if (readout_start) begin
      read_starts++;
      start_time      = $realtime;
      read_active    <= readout_count != 26'd0;
      read_address   <= readout_offset;
      read_remaining <= readout_count;
      write_offer    <= 1'b0;
    end else begin
      bit active;
      active = read_active;
      if (readout_write) begin
        read_address   <= read_address + 1'b1;
        read_remaining <= read_remaining - 1'b1;
        if (read_remaining == 26'd1) active = 1'b0;
      end
      read_active <= active;
      write_offer <= active && read_pause == 0 && $urandom_range(99) < write_percent;
    end
    if (read_pause > 0) read_pause <= read_pause - 1;
  end

  // readout_offset and readout_count must hold from one readout_start to the next
  logic [24:0] port_offset  = '0;
  logic [25:0] port_count   = '0;
  bit          port_started = 1'b0;
  bit          port_watch   = 1'b0;
  int          port_changes = 0;
  int          sdram_cycle  = 0;
  int          change_cycle = -1;

  always @(posedge sdram_clk) begin
    sdram_cycle++;
    if (sdram_rst) begin
      port_started = 1'b0;
      change_cycle = -1;
    end else if (readout_start) begin
      if (port_watch && change_cycle >= 0)
        $display("  readout port took offset %0d count %0d %0d sdram cycles ahead of its readout_start",
                 readout_offset, readout_count, sdram_cycle - change_cycle);
      port_offset  = readout_offset;
      port_count   = readout_count;
      port_started = 1'b1;
      change_cycle = -1;
    end else if (port_started && change_cycle < 0 && {readout_offset, readout_count} != {port_offset, port_count}) begin
      port_changes++;
      change_cycle = sdram_cycle;
    end
  end

  // ---------------------------------------------------------------- host model, sending

  byte unsigned frame [$];
  bit           corrupt_fcs = 1'b0;
  bit           bad_input   = 1'b0;

  function automatic logic [31:0] crc_of_frame();
    logic [31:0] crc;
    crc = '1;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    return ~crc;
  endfunction

  task automatic push16(input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endtask

  task automatic push32(input logic [31:0] value);
    push16(value[31:16]);
    push16(value[15:0]);
  endtask

  task automatic push48(input logic [47:0] value);
    push16(value[47:32]);
    push32(value[31:0]);
  endtask

  // drive one byte: low nibble before the rising edge, high nibble before the falling edge
  task automatic drive_byte(input logic [7:0] value, input logic valid, input logic error);
    @(negedge eth_rx_clk);
    #2;
    eth_rxd    = value[3:0];
    eth_rx_ctl = valid;
    @(posedge eth_rx_clk);
    #2;
    eth_rxd    = value[7:4];
    eth_rx_ctl = valid ^ error;
  endtask

  task automatic send_frame();
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc_of_frame();
    if (corrupt_fcs || bad_input) fcs[5] = ~fcs[5];
    for (int i = 0; i < 7; i++) drive_byte(8'h55, 1'b1, 1'b0);
    drive_byte(8'hd5, 1'b1, 1'b0);
    foreach (frame[i]) drive_byte(frame[i], 1'b1, 1'b0);
    for (int i = 0; i < 4; i++) drive_byte(fcs[8 * i +: 8], 1'b1, 1'b0);
    for (int i = 0; i < 12; i++) drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  // a request datagram; ip_error spoils the IP header checksum
  logic [31:0] request_words [$];
  logic [47:0] source_mac  = HOST_MAC;
  logic [31:0] source_ip   = HOST_IP;
  logic [15:0] source_port = HOST_PORT;
  logic [15:0] target_port = PROBE_PORT;

  task automatic build_request(input logic [31:0] seq, input logic [7:0] op, input logic [15:0] len,
                               input logic [31:0] addr, input bit ip_error);
    int          payload;
    logic [31:0] sum;
    logic [15:0] ip_length;
    payload   = 12 + 4 * request_words.size();
    ip_length = 16'(28 + payload);
    sum = 32'h4500 + ip_length + 32'h4011 + source_ip[31:16] + source_ip[15:0] + PROBE_IP[31:16] + PROBE_IP[15:0];
    sum = (sum & 32'hffff) + (sum >> 16);
    sum = (sum & 32'hffff) + (sum >> 16);
    if (ip_error) sum = sum ^ 32'h0100;
    frame.delete();
    push48(PROBE_MAC);
    push48(source_mac);
    push16(ETHERTYPE_IPV4);
    push16(16'h4500);
    push16(ip_length);
    push32(32'h0000_0000);
    push16(16'h4011);
    push16(~sum[15:0]);
    push32(source_ip);
    push32(PROBE_IP);
    push16(source_port);
    push16(target_port);
    push16(16'(8 + payload));
    push16(16'h0000);
    push32(seq);
    frame.push_back(op);
    frame.push_back(8'h00);
    push16(len);
    push32(addr);
    foreach (request_words[i]) push32(request_words[i]);
  endtask

  task automatic send_request(input logic [31:0] seq, input logic [7:0] op, input logic [15:0] len,
                              input logic [31:0] addr);
    build_request(seq, op, len, addr, 1'b0);
    send_frame();
  endtask

  // send a READ_BLOCK with one count word and expect a refusal
  task automatic refuse_block(input logic [31:0] seq, input logic [31:0] addr, input logic [31:0] count,
                              input logic [7:0] status);
    request_words.delete();
    request_words.push_back(count);
    send_request(seq, OP_READ_BLOCK, 16'd0, addr);
    check_reply(seq, OP_READ_BLOCK, status, 16'd0, addr);
  endtask

  // ---------------------------------------------------------------- host model, receiving

  byte unsigned seen_bytes   [$];
  int           seen_lengths [$];
  realtime      seen_times   [$];
  realtime      reply_time;
  int           bad_frames = 0;
  byte unsigned collecting   [$];
  bit           in_frame = 1'b0;
  logic [3:0]   low_nibble;

  // the PHY samples 2 ns after each edge of the forwarded clock
  always @(posedge eth_txc) begin
    #2;
    low_nibble = eth_txd;
    if (!eth_tx_ctl && in_frame) finish_frame();
    in_frame = eth_tx_ctl;
  end

  always @(negedge eth_txc) begin
    #2;
    if (in_frame) collecting.push_back({eth_txd, low_nibble});
  end

  task automatic finish_frame();
    logic [31:0] crc;
    bit          good;
    good = collecting.size() >= 72;
    for (int i = 0; i < 7 && good; i++) if (collecting[i] != 8'h55) good = 1'b0;
    if (good && collecting[7] != 8'hd5) good = 1'b0;
    if (good) begin
      crc = '1;
      for (int i = 8; i < collecting.size(); i++) crc = crc32_byte(crc, collecting[i]);
      if (crc != 32'hdebb20e3) good = 1'b0;
    end
    if (good) begin
      for (int i = 8; i < collecting.size() - 4; i++) seen_bytes.push_back(collecting[i]);
      seen_lengths.push_back(collecting.size() - 12);
      seen_times.push_back($realtime);
    end else begin
      bad_frames++;
    end
    collecting.delete();
  endtask

  // take the next frame into reply, or time out
  byte unsigned reply [$];

  task automatic next_frame(input int timeout_us, output bit got);
    int waited;
    waited = 0;
    while (seen_lengths.size() == 0 && waited < timeout_us * 125) begin
      @(posedge eth_tx_clk);
      waited++;
    end
    reply.delete();
    got = seen_lengths.size() != 0;
    if (got) begin
      int length;
      length     = seen_lengths.pop_front();
      reply_time = seen_times.pop_front();
      for (int i = 0; i < length; i++) reply.push_back(seen_bytes.pop_front());
    end
  endtask

  function automatic logic [15:0] get16(input int at);
    return {reply[at], reply[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input int at);
    return {get16(at), get16(at + 2)};
  endfunction

  function automatic logic [63:0] get64(input int at);
    return {get32(at), get32(at + 4)};
  endfunction

  // ---------------------------------------------------------------- checking

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("  error: %s", what);
      errors++;
    end
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("  pass %s", name);
    end else begin
      failed++;
      $display("  FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // check a UDP reply's headers and its own header fields
  task automatic check_reply(input logic [31:0] seq, input logic [7:0] op, input logic [7:0] status,
                             input logic [15:0] len, input logic [31:0] addr);
    bit          got;
    logic [31:0] sum;
    next_frame(200, got);
    check(got, $sformatf("no reply to seq %0d", seq));
    if (!got) return;
    check({reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]} == HOST_MAC, "reply not to the host MAC");
    check(get16(12) == ETHERTYPE_IPV4 && reply[23] == 8'h11, "reply is not UDP");
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += get16(i);
    sum = (sum & 32'hffff) + (sum >> 16);
    sum = (sum & 32'hffff) + (sum >> 16);
    check(sum == 32'hffff, "reply IP header checksum wrong");
    check(get32(30) == HOST_IP && get16(36) == HOST_PORT && get16(34) == PROBE_PORT, "reply addresses wrong");
    check(get16(38) == get16(16) - 16'd20, "reply UDP length wrong");
    check(get32(42) == seq, $sformatf("reply seq %0d, expected %0d", get32(42), seq));
    check(reply[46] == (op | 8'h80), $sformatf("reply op 0x%02h", reply[46]));
    check(reply[47] == status, $sformatf("seq %0d reply status %0d, expected %0d", seq, reply[47], status));
    check(get16(48) == len, $sformatf("reply len %0d, expected %0d", get16(48), len));
    check(get32(50) == addr, $sformatf("reply addr 0x%08h, expected 0x%08h", get32(50), addr));
  endtask

  task automatic expect_silence(input int timeout_us, input string what);
    bit got;
    next_frame(timeout_us, got);
    check(!got, what);
  endtask

  task automatic write_registers(input logic [31:0] seq, input logic [15:0] addr, input int words,
                                 input logic [31:0] base);
    request_words.delete();
    for (int i = 0; i < words; i++) request_words.push_back(base + i);
    send_request(seq, OP_WRITE_REG, 16'(words), {16'd0, addr});
    request_words.delete();
  endtask

  // one block datagram: offset, count, data and the uncorrectable flags
  task automatic check_block(input logic [31:0] seq, input logic [24:0] offset, input int words);
    bit got;
    next_frame(200, got);
    check(got, $sformatf("no block datagram at offset %0d", offset));
    if (!got) return;
    check_block_reply(seq, offset, words);
  endtask

  // the same for the frame already in reply
  task automatic check_block_reply(input logic [31:0] seq, input logic [24:0] offset, input int words);
    check(get32(42) == seq && reply[46] == 8'h83 && reply[47] == STATUS_OK,
          $sformatf("block datagram header seq %0d op 0x%02h status %0d", get32(42), reply[46], reply[47]));
    check(get16(48) == 16'(words), $sformatf("block datagram of %0d words, expected %0d", get16(48), words));
    check(get32(50) == {7'd0, offset}, $sformatf("block datagram offset %0d, expected %0d", get32(50), offset));
    check(get16(38) == 16'(8 + 28 + 8 * words), "block datagram UDP length wrong");
    for (int i = 0; i < words && i < get16(48); i++) begin
      logic [24:0] address;
      logic [7:0]  flags;
      bit          flagged;
      address = offset + 25'(i);
      flags   = reply[54 + i / 8];
      flagged = flags[i % 8];
      check(flagged == (address % 211 == 7), $sformatf("word %0d uncorrectable flag %0d", address, flagged));
      if (address % 211 != 7)
        check(get64(70 + 8 * i) == held_data(address), $sformatf("word %0d data 0x%016h", address, get64(70 + 8 * i)));
    end
    check(flags_clear_from(words), $sformatf("flags set beyond the %0d words of the datagram", words));
  endtask

  // the flags of the words a datagram does not carry are clear
  function automatic bit flags_clear_from(input int words);
    for (int i = words; i < BLOCK_WORDS; i++) begin
      logic [7:0] flags;
      flags = reply[54 + i / 8];
      if (flags[i % 8]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- frames served during a block read

  localparam logic [47:0] OTHER_MAC    = 48'h02deadbeef01;
  localparam logic [31:0] OTHER_IP     = 32'ha9fe0909;
  localparam logic [47:0] STRANGER_MAC = 48'h02deadbeef02;
  localparam logic [31:0] STRANGER_IP  = 32'ha9fe0a0a;
  localparam logic [15:0] REPLAY_PORT  = 16'd23456;

  function automatic string address_text(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] port);
    return $sformatf("%02h:%02h:%02h:%02h:%02h:%02h %0d.%0d.%0d.%0d port %0d", mac[47:40], mac[39:32], mac[31:24],
                     mac[23:16], mac[15:8], mac[7:0], ip[31:24], ip[23:16], ip[15:8], ip[7:0], port);
  endfunction

  function automatic logic [47:0] reply_mac();
    return {reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]};
  endfunction

  function automatic bit reply_to(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] port);
    return reply_mac() == mac && get32(30) == ip && get16(36) == port;
  endfunction

  task automatic send_arp(input logic [47:0] mac, input logic [31:0] ip);
    frame.delete();
    push48(48'hffffffffffff);
    push48(mac);
    push16(ETHERTYPE_ARP);
    push16(16'h0001);
    push16(16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    push16(16'h0001);
    push48(mac);
    push32(ip);
    push48(48'h0);
    push32(PROBE_IP);
    send_frame();
  endtask

  // a frame from another host to a UDP port the probe does not serve
  task automatic send_stranger();
    source_mac  = STRANGER_MAC;
    source_ip   = STRANGER_IP;
    source_port = 16'd5555;
    target_port = 16'd5556;
    send_request(32'd7, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
    source_mac  = HOST_MAC;
    source_ip   = HOST_IP;
    source_port = HOST_PORT;
    target_port = PROBE_PORT;
  endtask

  // Take the frames of a block read. With strays set, an ARP request from
  // the host, one from another host, a frame for an ignored port and a
  // replay of replay_seq from another port follow datagrams 1, 3, 5 and 7.
  // Each is served after the datagram that is on the wire when it arrives,
  // so each one has a datagram of its own after it. Every datagram must go
  // to the host's request address.
  task automatic take_block_read(input logic [31:0] seq, input logic [24:0] offset, input int words, input bit strays,
                                 input logic [31:0] replay_seq, input int host_arps);
    int datagrams;
    int expected;
    int arps_host;
    int arps_other;
    int replays;
    int ignored_before;
    bit got;
    expected       = (words + BLOCK_WORDS - 1) / BLOCK_WORDS;
    datagrams      = 0;
    arps_host      = 0;
    arps_other     = 0;
    replays        = 0;
    ignored_before = count_ignored;
    got = 1'b1;
    while (datagrams < expected && got) begin
      next_frame(200, got);
      if (!got) begin
        check(1'b0, "the block read stopped");
      end else if (get16(12) == ETHERTYPE_ARP) begin
        if (reply_mac() == HOST_MAC && get32(38) == HOST_IP) arps_host++;
        else if (reply_mac() == OTHER_MAC && get32(38) == OTHER_IP) arps_other++;
        else check(1'b0, "ARP reply to neither host");
      end else if (reply[46] == 8'h83 && get32(42) == seq) begin
        int size;
        size = words - BLOCK_WORDS * datagrams;
        if (size > BLOCK_WORDS) size = BLOCK_WORDS;
        check(reply_to(HOST_MAC, HOST_IP, HOST_PORT),
              $sformatf("datagram %0d of %0d (word %0d) sent to %s, not to %s", datagrams + 1, expected, get32(50),
                        address_text(reply_mac(), get32(30), get16(36)), address_text(HOST_MAC, HOST_IP, HOST_PORT)));
        check_block_reply(seq, offset + 25'(BLOCK_WORDS * datagrams), size);
        datagrams++;
        if (strays) begin
          case (datagrams)
            1: send_arp(HOST_MAC, HOST_IP);
            3: send_arp(OTHER_MAC, OTHER_IP);
            5: send_stranger();
            7: begin
              source_port = REPLAY_PORT;
              send_request(replay_seq, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
              source_port = HOST_PORT;
            end
            default: ;
          endcase
        end
      end else if (reply[46] == (OP_READ_REG | 8'h80) && get32(42) == replay_seq) begin
        replays++;
        check(reply_to(HOST_MAC, HOST_IP, REPLAY_PORT),
              $sformatf("stored reply sent to %s, not to the replay's %s", address_text(reply_mac(), get32(30), get16(36)),
                        address_text(HOST_MAC, HOST_IP, REPLAY_PORT)));
      end else begin
        check(1'b0, $sformatf("unexpected frame, ethertype 0x%04h op 0x%02h seq %0d", get16(12), reply[46], get32(42)));
      end
    end
    check(datagrams == expected, $sformatf("%0d block datagrams of %0d", datagrams, expected));
    expect_silence(20, "frames after the last block datagram");
    check(arps_host == host_arps, $sformatf("%0d ARP replies to the host, expected %0d", arps_host, host_arps));
    if (strays) begin
      check(arps_other == 1, "no ARP reply to the other host");
      check(replays == 1, "no stored reply to the replay");
      check(count_ignored == ignored_before + 1, "the frame for an ignored port was not counted as ignored");
    end
  endtask

  // Take the datagrams of seq after a restart. Datagrams of an abandoned
  // read may come first, each with the right words for its own offset, and
  // the read must end in full.
  task automatic take_restarted_read(input logic [31:0] seq, input logic [24:0] offset, input int words);
    int datagrams;
    int expected;
    bit got;
    bit ended;
    expected  = (words + BLOCK_WORDS - 1) / BLOCK_WORDS;
    datagrams = 0;
    ended     = 1'b0;
    while (datagrams < expected && !ended) begin
      next_frame(200, got);
      if (!got) begin
        ended = 1'b1;
      end else if (reply[46] != 8'h83) begin
        check(1'b0, $sformatf("unexpected frame, ethertype 0x%04h op 0x%02h", get16(12), reply[46]));
      end else if (get32(42) != seq) begin
        if (reply[47] == STATUS_OK) check_block_reply(get32(42), get32(50), int'(get16(48)));
      end else begin
        int size;
        if (reply[47] == STATUS_BUS_ERROR) begin
          check(1'b0, $sformatf("read %0d ended with a BUS_ERROR datagram naming word %0d after %0d of %0d datagrams",
                                seq, get32(50), datagrams, expected));
          ended = 1'b1;
        end else begin
          size = words - BLOCK_WORDS * datagrams;
          if (size > BLOCK_WORDS) size = BLOCK_WORDS;
          check_block_reply(seq, offset + 25'(BLOCK_WORDS * datagrams), size);
          datagrams++;
        end
      end
    end
    check(datagrams == expected, $sformatf("read %0d: %0d block datagrams of %0d", seq, datagrams, expected));
    expect_silence(20, "frames after the last block datagram");
  endtask

  // ---------------------------------------------------------------- tests

  int count_before;
  realtime first_time;
  int accesses;
  bit got;

  // +short runs one trial of each sweep, for the Icarus run
  bit short_run = 1'b0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    if ($test$plusargs("bad_input")) bad_input = 1'b1;
    short_run = $test$plusargs("short");
    $display("host link testbench, seed %0d%s%s", seed, bad_input ? ", every frame sent with a bad FCS" : "",
             short_run ? ", one trial of each sweep" : "");

    repeat (10) @(posedge bus_clk);
    eth_rx_rst = 1'b0;
    eth_tx_rst = 1'b0;
    bus_rst    = 1'b0;
    sdram_rst  = 1'b0;
    repeat (20) @(posedge bus_clk);

    $display("test outputs_known: no output is unknown after reset");
    check(^{bus_req, bus_write, bus_addr, bus_wdata, readout_start, readout_offset, readout_count, readout_ready,
            rgmii_tx_data, rgmii_tx_ctl, rx_frame_good, rx_fcs_error, rx_overflow, arp_reply, request_executed,
            request_replayed, error_reply, frame_ignored, frame_sent, block_datagram, sequence_held,
            last_sequence, block_running, rx_vote_mismatch, tx_vote_mismatch, bus_vote_mismatch,
            sdram_vote_mismatch} !== 1'bx, "an output is unknown after reset");
    finish_test("outputs_known");

    $display("test arp: request for the probe's address is answered");
    frame.delete();
    push48(48'hffffffffffff);
    push48(HOST_MAC);
    push16(ETHERTYPE_ARP);
    push16(16'h0001);
    push16(16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    push16(16'h0001);
    push48(HOST_MAC);
    push32(HOST_IP);
    push48(48'h0);
    push32(PROBE_IP);
    send_frame();
    next_frame(100, got);
    check(got, "no ARP reply");
    if (got) begin
      check(get16(12) == ETHERTYPE_ARP && get16(20) == 16'h0002, "not an ARP reply");
      check({reply[22], reply[23], reply[24], reply[25], reply[26], reply[27]} == PROBE_MAC, "ARP sender MAC wrong");
      check(get32(28) == PROBE_IP && get32(38) == HOST_IP, "ARP addresses wrong");
      check({reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]} == HOST_MAC, "ARP reply not to the host");
    end
    finish_test("arp");

    $display("test write_read: WRITE_REG of 3 words, READ_REG of them");
    write_registers(32'd100, SCRATCH, 3, 32'hc0de0000);
    check_reply(32'd100, OP_WRITE_REG, STATUS_OK, 16'd3, {16'd0, SCRATCH});
    check(registers[SCRATCH] == 32'hc0de0000 && registers[SCRATCH + 2] == 32'hc0de0002, "registers not written");
    check(write_counts[SCRATCH] == 1 && write_counts[SCRATCH + 2] == 1, "write counts wrong");
    send_request(32'd101, OP_READ_REG, 16'd5, {16'd0, SCRATCH});
    check_reply(32'd101, OP_READ_REG, STATUS_OK, 16'd5, {16'd0, SCRATCH});
    if (reply.size() >= 74) begin
      check(get32(54) == 32'hc0de0000 && get32(62) == 32'hc0de0002, "read data wrong");
      check(get32(66) == registers[SCRATCH + 3] && get32(70) == registers[SCRATCH + 4], "read data of the fifth word wrong");
    end
    finish_test("write_read");

    $display("test repeated_write: a repeated write is answered from the stored reply");
    write_registers(32'd102, 16'h0010, 1, 32'h11110000);
    check_reply(32'd102, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h10);
    count_before = count_executed;
    write_registers(32'd102, 16'h0010, 1, 32'h11110000);
    check_reply(32'd102, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h10);
    check(write_counts[16'h0010] == 1, $sformatf("write executed %0d times", write_counts[16'h0010]));
    check(count_executed == count_before, "repeat counted as executed");
    finish_test("repeated_write");

    $display("test lost_reply: the reply is lost and the host retries");
    write_registers(32'd103, 16'h0011, 2, 32'h22220000);
    next_frame(200, got);
    check(got, "first reply missing");
    write_registers(32'd103, 16'h0011, 2, 32'h22220000);
    check_reply(32'd103, OP_WRITE_REG, STATUS_OK, 16'd2, 32'h11);
    check(write_counts[16'h0011] == 1 && write_counts[16'h0012] == 1, "retry executed the write again");
    finish_test("lost_reply");

    // counterexample of the message model with one stored reply
    $display("test two_in_flight: repeat of L - 1 after L is executed gets its stored reply");
    write_registers(32'd104, 16'h0020, 1, 32'h33330000);
    write_registers(32'd105, 16'h0021, 1, 32'h44440000);
    check_reply(32'd104, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h20);
    check_reply(32'd105, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h21);
    write_registers(32'd104, 16'h0020, 1, 32'h33330000);
    check_reply(32'd104, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h20);
    check(write_counts[16'h0020] == 1 && write_counts[16'h0021] == 1, "a write ran twice");
    finish_test("two_in_flight");

    $display("test reordered: 107 overtakes 106, 106 is refused and never executed, 107 duplicated");
    write_registers(32'd107, 16'h0031, 1, 32'h55550000);
    write_registers(32'd106, 16'h0030, 1, 32'h66660000);
    write_registers(32'd107, 16'h0031, 1, 32'h55550000);
    check_reply(32'd107, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h31);
    check_reply(32'd106, OP_WRITE_REG, STATUS_OUT_OF_WINDOW, 16'd0, 32'h30);
    check_reply(32'd107, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h31);
    check(write_counts[16'h0030] == 0, "the overtaken request was executed");
    check(write_counts[16'h0031] == 1, "the duplicated request was executed twice");
    finish_test("reordered");

    // counterexample of the message model: stale stored reply after a skip
    $display("test skip_clears_store: after a skip the older stored replies are gone");
    write_registers(32'd108, 16'h0040, 1, 32'h77770000);
    check_reply(32'd108, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h40);
    write_registers(32'd111, 16'h0041, 1, 32'h88880000);
    check_reply(32'd111, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h41);
    write_registers(32'd108, 16'h0040, 1, 32'h77770000);
    check_reply(32'd108, OP_WRITE_REG, STATUS_OUT_OF_WINDOW, 16'd0, 32'h40);
    write_registers(32'd110, 16'h0042, 1, 32'h99990000);
    check_reply(32'd110, OP_WRITE_REG, STATUS_OUT_OF_WINDOW, 16'd0, 32'h42);
    write_registers(32'd111, 16'h0041, 1, 32'h88880000);
    check_reply(32'd111, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h41);
    check(write_counts[16'h0040] == 1 && write_counts[16'h0041] == 1 && write_counts[16'h0042] == 0,
          "a refused or repeated write was executed");
    finish_test("skip_clears_store");

    // counterexample of the message model: a late duplicate of an answered request
    $display("test late_duplicate: a duplicate delayed past two newer requests is refused");
    write_registers(32'd112, 16'h0050, 1, 32'haaaa0000);
    check_reply(32'd112, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h50);
    send_request(32'd113, OP_READ_REG, 16'd1, 32'h50);
    check_reply(32'd113, OP_READ_REG, STATUS_OK, 16'd1, 32'h50);
    send_request(32'd114, OP_READ_REG, 16'd1, 32'h50);
    check_reply(32'd114, OP_READ_REG, STATUS_OK, 16'd1, 32'h50);
    write_registers(32'd112, 16'h0050, 1, 32'haaaa0000);
    check_reply(32'd112, OP_WRITE_REG, STATUS_OUT_OF_WINDOW, 16'd0, 32'h50);
    check(write_counts[16'h0050] == 1, "the late duplicate was executed");
    send_request(32'd200000, OP_READ_REG, 16'd1, 32'h50);
    check_reply(32'd200000, OP_READ_REG, STATUS_OUT_OF_WINDOW, 16'd0, 32'h50);
    finish_test("late_duplicate");

    $display("test bad_fcs: a frame with a bad check sequence is dropped");
    count_before = count_fcs;
    corrupt_fcs = 1'b1;
    write_registers(32'd115, 16'h0060, 1, 32'hbbbb0000);
    corrupt_fcs = 1'b0;
    expect_silence(30, "a frame with a bad FCS was answered");
    check(count_fcs == count_before + 1, "bad FCS not counted");
    check(write_counts[16'h0060] == 0, "a frame with a bad FCS was executed");
    write_registers(32'd115, 16'h0060, 1, 32'hbbbb0000);
    check_reply(32'd115, OP_WRITE_REG, STATUS_OK, 16'd1, 32'h60);
    finish_test("bad_fcs");

    $display("test bad_ip_checksum: a datagram with a bad header checksum is dropped");
    count_before = count_ignored;
    request_words.delete();
    request_words.push_back(32'hcccc0000);
    build_request(32'd116, OP_WRITE_REG, 16'd1, 32'h61, 1'b1);
    send_frame();
    request_words.delete();
    expect_silence(30, "a datagram with a bad IP checksum was answered");
    check(count_ignored == count_before + 1, "bad IP checksum not counted as ignored");
    check(write_counts[16'h0061] == 0, "a datagram with a bad IP checksum was executed");
    finish_test("bad_ip_checksum");

    $display("test error_replies: BAD_OP, BAD_LENGTH and BAD_ADDRESS, stored like other replies");
    send_request(32'd117, 8'h09, 16'd0, 32'h0);
    check_reply(32'd117, 8'h09, STATUS_BAD_OP, 16'd0, 32'h0);
    send_request(32'd118, OP_READ_REG, 16'd65, 32'h0);
    check_reply(32'd118, OP_READ_REG, STATUS_BAD_LENGTH, 16'd0, 32'h0);
    send_request(32'd119, OP_READ_REG, 16'd2, 32'h0000ffff);
    check_reply(32'd119, OP_READ_REG, STATUS_BAD_ADDRESS, 16'd0, 32'h0000ffff);
    send_request(32'd119, OP_READ_REG, 16'd2, 32'h0000ffff);
    check_reply(32'd119, OP_READ_REG, STATUS_BAD_ADDRESS, 16'd0, 32'h0000ffff);
    finish_test("error_replies");

    $display("test domain_in_reset: accesses to a domain in reset end with BUS_ERROR");
    sdram_in_reset = 1'b1;
    send_request(32'd120, OP_READ_REG, 16'd4, {16'd0, SDRAM_BASE - 16'd2});
    check_reply(32'd120, OP_READ_REG, STATUS_BUS_ERROR, 16'd2, {16'd0, SDRAM_BASE - 16'd2});
    if (reply.size() >= 62) check(get32(54) == registers[SDRAM_BASE - 2], "words before the error wrong");
    write_registers(32'd121, SDRAM_BASE, 2, 32'hdddd0000);
    check_reply(32'd121, OP_WRITE_REG, STATUS_BUS_ERROR, 16'd0, {16'd0, SDRAM_BASE});
    check(write_counts[SDRAM_BASE] == 0, "a write into a domain in reset was performed");
    send_request(32'd122, OP_STATUS, 16'd0, 32'h0);
    check_reply(32'd122, OP_STATUS, STATUS_OK, 16'd8, 32'h00000070);
    if (reply.size() >= 86) begin
      check(get32(54) == registers[0] && get32(70) == 32'hffffffff, "STATUS words wrong");
    end
    sdram_in_reset = 1'b0;
    finish_test("domain_in_reset");

    $display("test register_timeout: a register that never answers ends with BUS_ERROR");
    send_request(32'd123, OP_READ_REG, 16'd1, {16'd0, SILENT_BASE});
    check_reply(32'd123, OP_READ_REG, STATUS_BUS_ERROR, 16'd0, {16'd0, SILENT_BASE});
    send_request(32'd124, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
    check_reply(32'd124, OP_READ_REG, STATUS_OK, 16'd1, {16'd0, SCRATCH});
    finish_test("register_timeout");

    $display("test bus_reset: the bus domain in reset answers at once with BUS_ERROR");
    bus_rst = 1'b1;
    accesses = bus_accesses;
    write_registers(32'd125, SCRATCH, 1, 32'heeee0000);
    check_reply(32'd125, OP_WRITE_REG, STATUS_BUS_ERROR, 16'd0, {16'd0, SCRATCH});
    check(bus_accesses == accesses, "an access reached the bus in reset");
    bus_rst = 1'b0;
    repeat (10) @(posedge bus_clk);
    send_request(32'd126, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
    check_reply(32'd126, OP_READ_REG, STATUS_OK, 16'd1, {16'd0, SCRATCH});
    if (reply.size() >= 58) check(get32(54) == 32'hc0de0000, "SCRATCH changed by the refused write");
    finish_test("bus_reset");

    $display("test bus_clock_stopped: with bus_clk stopped a read ends with BUS_ERROR after the time-out");
    bus_clock_running = 1'b0;
    send_request(32'd127, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
    check_reply(32'd127, OP_READ_REG, STATUS_BUS_ERROR, 16'd0, {16'd0, SCRATCH});
    send_request(32'd128, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
    check_reply(32'd128, OP_READ_REG, STATUS_BUS_ERROR, 16'd0, {16'd0, SCRATCH});
    bus_clock_running = 1'b1;
    repeat (20) @(posedge bus_clk);
    send_request(32'd129, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
    check_reply(32'd129, OP_READ_REG, STATUS_OK, 16'd1, {16'd0, SCRATCH});
    finish_test("bus_clock_stopped");

    $display("test block_read: 300 words as datagrams of 128, 128 and 44 tagged with their offsets");
    count_before = count_datagrams;
    request_words.delete();
    request_words.push_back(32'd300);
    send_request(32'd130, OP_READ_BLOCK, 16'd0, 32'd1000);
    request_words.delete();
    check_block(32'd130, 25'd1000, 128);
    first_time = reply_time;
    check_block(32'd130, 25'd1128, 128);
    $display("  datagram period %0.0f ns, %0.0f ns of it on the wire", reply_time - first_time, 1118 * 8.0);
    check_block(32'd130, 25'd1256, 44);
    expect_silence(20, "more block datagrams than asked for");
    check(count_datagrams == count_before + 3, "block datagram count wrong");
    finish_test("block_read");

    $display("test block_retry: a lost datagram is asked for again, a repeated request reads again");
    request_words.delete();
    request_words.push_back(32'd200);
    send_request(32'd131, OP_READ_BLOCK, 16'd0, 32'd5000);
    next_frame(200, got);
    check(got && get32(50) == 32'd5000, "first datagram missing");
    check_block(32'd131, 25'd5128, 72);
    request_words.delete();
    request_words.push_back(32'd128);
    send_request(32'd132, OP_READ_BLOCK, 16'd0, 32'd5000);
    check_block(32'd132, 25'd5000, 128);
    send_request(32'd132, OP_READ_BLOCK, 16'd0, 32'd5000);
    check_block(32'd132, 25'd5000, 128);
    request_words.delete();
    finish_test("block_retry");

    $display("test block_ended: a new request ends a running block read after its datagram");
    request_words.delete();
    request_words.push_back(32'd100000);
    send_request(32'd133, OP_READ_BLOCK, 16'd0, 32'd20000);
    request_words.delete();
    check_block(32'd133, 25'd20000, 128);
    send_request(32'd134, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
    for (int i = 0; i < 3; i++) begin
      next_frame(200, got);
      if (got && reply[46] == 8'h81) break;
    end
    check(got && get32(42) == 32'd134, "no reply to the request that ends the block read");
    expect_silence(40, "block datagrams after the block read was ended");
    finish_test("block_ended");

    $display("test block_cut: a cut block read ends with a BUS_ERROR datagram");
    read_pause = 2000;
    request_words.delete();
    request_words.push_back(32'd64);
    send_request(32'd135, OP_READ_BLOCK, 16'd0, 32'd7000);
    request_words.delete();
    repeat (100) @(posedge sdram_clk);
    readout_cut = 1'b1;
    @(posedge sdram_clk);
    readout_cut = 1'b0;
    next_frame(100, got);
    check(got && reply[46] == 8'h83 && reply[47] == STATUS_BUS_ERROR && get16(48) == 16'd0 && get32(50) == 32'd7000,
          "no BUS_ERROR datagram naming the first word not sent");
    check(got && flags_clear_from(0), "flags set in the BUS_ERROR datagram");
    finish_test("block_cut");

    // Word 2117 is flagged and sits at index 100 of the first datagram, so
    // the 20-word datagram after it must not carry that flag again.
    $display("test block_short_flags: a short datagram carries no flag of the datagram before it");
    request_words.delete();
    request_words.push_back(32'd148);
    send_request(32'd136, OP_READ_BLOCK, 16'd0, 32'd2017);
    request_words.delete();
    check_block(32'd136, 25'd2017, 128);
    check_block(32'd136, 25'd2145, 20);
    finish_test("block_short_flags");

    $display("test block_errors: a READ_BLOCK past the buffer or of no words is refused");
    refuse_block(32'd137, 32'h01fffff8, 32'd16, STATUS_BAD_ADDRESS);
    refuse_block(32'd138, 32'd0, 32'd0, STATUS_BAD_LENGTH);
    request_words.delete();
    expect_silence(20, "block datagrams after a refused READ_BLOCK");
    finish_test("block_errors");

    // An empty receive FIFO takes the 2,044 bytes before the check sequence
    // that the specification gives. As built it fills all 2,048 words with
    // the two length bytes and 2,046 frame bytes, and drops a longer frame.
    $display("test receive_fifo_room: an empty receive FIFO takes 2,044 and 2,046 bytes and drops 2,047");
    expect_silence(10, "a frame before the long frames");
    for (int size = 2044; size <= 2047; size += (size == 2044 ? 2 : 1)) begin
      int good_before;
      int overflow_before;
      int ignored_before;
      good_before     = count_good;
      overflow_before = count_overflow;
      ignored_before  = count_ignored;
      frame.delete();
      push48(48'h020000000099);
      push48(HOST_MAC);
      push16(ETHERTYPE_IPV4);
      while (frame.size() < size) frame.push_back(8'(frame.size()));
      send_frame();
      expect_silence(30, "a reply to a frame for another address");
      if (size < 2047)
        check(count_good == good_before + 1 && count_overflow == overflow_before && count_ignored == ignored_before + 1,
              $sformatf("a frame of %0d bytes was not taken whole", size));
      else
        check(count_good == good_before && count_overflow == overflow_before + 1 && count_ignored == ignored_before,
              $sformatf("a frame of %0d bytes was not dropped as an overflow", size));
    end
    finish_test("receive_fifo_room");

    $display("test block_requester: block datagrams go to the requester whatever frames are served between them");
    send_request(32'd139, OP_READ_REG, 16'd1, {16'd0, SCRATCH});
    check_reply(32'd139, OP_READ_REG, STATUS_OK, 16'd1, {16'd0, SCRATCH});
    request_words.delete();
    request_words.push_back(32'd1250);
    send_request(32'd140, OP_READ_BLOCK, 16'd0, 32'd30000);
    request_words.delete();
    take_block_read(32'd140, 25'd30000, 1250, 1'b1, 32'd139, 1);
    finish_test("block_requester");

    // The paused capture side holds back the first word, so the ARP
    // request is served ahead of the first datagram.
    $display("test block_requester_arp_first: an ARP request ahead of the first datagram");
    read_pause = 1500;
    request_words.delete();
    request_words.push_back(32'd1000);
    send_request(32'd141, OP_READ_BLOCK, 16'd0, 32'd40000);
    request_words.delete();
    send_arp(HOST_MAC, HOST_IP);
    take_block_read(32'd141, 25'd40000, 1000, 1'b0, 32'd0, 1);
    finish_test("block_requester_arp_first");

    $display("test check_order: an address out of range is reported ahead of a bad length");
    send_request(32'd142, OP_READ_REG, 16'd0, 32'h12340000);
    check_reply(32'd142, OP_READ_REG, STATUS_BAD_ADDRESS, 16'd0, 32'h12340000);
    request_words.delete();
    for (int i = 0; i < 70; i++) request_words.push_back(32'h0bad0000 + 32'(i));
    send_request(32'd143, OP_WRITE_REG, 16'd70, 32'h00010000);
    check_reply(32'd143, OP_WRITE_REG, STATUS_BAD_ADDRESS, 16'd0, 32'h00010000);
    refuse_block(32'd144, 32'h04000000, 32'd0, STATUS_BAD_ADDRESS);
    request_words.delete();
    expect_silence(20, "block datagrams after a refused READ_BLOCK");
    finish_test("check_order");

    // A second READ_BLOCK ends a 2,000-word read 2 to 17 us after it was sent.
    $display("test readout_port_held: readout_offset and readout_count hold from one readout_start to the next");
    write_percent = 50;
    port_watch    = 1'b1;
    count_before  = port_changes;
    for (int trial = short_run ? 1 : 0; trial < (short_run ? 2 : 3); trial++) begin
      int gap_us;
      gap_us = trial == 0 ? 2 : trial == 1 ? 9 : 17;
      request_words.delete();
      request_words.push_back(32'd2000);
      send_request(32'd145 + 32'(2 * trial), OP_READ_BLOCK, 16'd0, 32'd50000 + 32'(5000 * trial));
      #(gap_us * 1000);
      request_words.delete();
      request_words.push_back(32'd130);
      send_request(32'd146 + 32'(2 * trial), OP_READ_BLOCK, 16'd0, 32'd70000 + 32'(1000 * trial));
      request_words.delete();
      take_restarted_read(32'd146 + 32'(2 * trial), 25'd70000 + 25'(1000 * trial), 130);
    end
    check(port_changes == count_before,
          $sformatf("the readout port changed between readout_start pulses in %0d reads", port_changes - count_before));
    port_watch    = 1'b0;
    write_percent = 100;
    finish_test("readout_port_held");

    // The first run finds how long a restart takes to reach readout_start.
    // The later runs pulse the cut at the sdram_clk edge after 50, 89 and
    // 130 ns ahead of that time, while the capture side is still on the
    // abandoned read.
    $display("test stale_cut: a cut of an abandoned read does not end the read that replaced it");
    begin
      realtime restart_time;
      realtime latency;
      realtime cut_time;
      bit      cut_active;
      latency = 0;
      for (int run = 0; run < (short_run ? 2 : 4); run++) begin
        int          trial;
        logic [31:0] first_seq;
        logic [24:0] second_offset;
        realtime     lead;
        trial         = short_run && run == 1 ? 2 : run;
        first_seq     = 32'd151 + 32'(2 * trial);
        second_offset = 25'd110000 + 25'(1000 * trial);
        lead          = trial == 1 ? 50.0 : trial == 2 ? 89.0 : 130.0;
        request_words.delete();
        request_words.push_back(32'd3000);
        send_request(first_seq, OP_READ_BLOCK, 16'd0, 32'd100000 + 32'(5000 * trial));
        next_frame(200, got);
        check(got && reply[46] == 8'h83 && get32(42) == first_seq, "no first datagram of the first read");
        request_words.delete();
        request_words.push_back(32'd200);
        restart_time = $realtime;
        fork
          send_request(first_seq + 32'd1, OP_READ_BLOCK, 16'd0, {7'd0, second_offset});
          if (trial > 0) begin
            #(latency - lead);
            @(negedge sdram_clk);
            readout_cut = 1'b1;
            cut_time    = $realtime;
            cut_active  = read_active;
            @(negedge sdram_clk);
            readout_cut = 1'b0;
          end
        join
        request_words.delete();
        while (start_time < restart_time) @(posedge sdram_clk);
        if (trial == 0) begin
          latency = start_time - restart_time;
          $display("  readout_start of the second read %0.0f ns after its request began", latency);
        end else begin
          $display("  cut %0.0f ns ahead of the second read's readout_start", start_time - cut_time);
          check(cut_active && cut_time < start_time, "the cut did not fall inside the first read");
        end
        take_restarted_read(first_seq + 32'd1, second_offset, 200);
      end
    end
    finish_test("stale_cut");

    // The capture side is reset 12, 16 and 20 ns after it wrote the first
    // word of a read, about 8 sdram cycles after readout_start, for 50, 200
    // and 500 ns. The next read must come out whole. A FIFO assertion that
    // fires is listed from the log under this test and fails the run.
    $display("test readout_sdram_reset: an sdram reset early in a read, then a whole read and no FIFO assertion");
    for (int trial = 0; trial < (short_run ? 1 : 3); trial++) begin
      logic [31:0] seq;
      realtime     restart_time;
      realtime     reset_time;
      realtime     hold;
      seq          = 32'd161 + 32'(2 * trial);
      hold         = trial == 0 ? 50.0 : trial == 1 ? 200.0 : 500.0;
      restart_time = $realtime;
      request_words.delete();
      request_words.push_back(32'd300);
      send_request(seq, OP_READ_BLOCK, 16'd0, 32'd120000);
      request_words.delete();
      while (start_time < restart_time) @(posedge sdram_clk);
      @(posedge sdram_clk);
      while (!readout_write) @(posedge sdram_clk);
      #(12 + 4 * trial);
      sdram_rst  = 1'b1;
      reset_time = $realtime;
      #(hold);
      @(negedge sdram_clk);
      sdram_rst = 1'b0;
      $display("  sdram reset %0.0f ns after readout_start, held %0.0f ns", reset_time - start_time, hold);
      request_words.push_back(32'd128);
      send_request(seq + 32'd1, OP_READ_BLOCK, 16'd0, 32'd130000);
      request_words.delete();
      take_restarted_read(seq + 32'd1, 25'd130000, 128);
    end
    finish_test("readout_sdram_reset");

    // 5 + 0xFFFFFFFC passes 2^32, and a 32-bit sum would wrap to 1
    $display("test block_end_wrap: READ_BLOCK with addr + count past 2^32 or past 2^25 is BAD_ADDRESS, up to 2^25 is read");
    refuse_block(32'd170, 32'd5, 32'hfffffffc, STATUS_BAD_ADDRESS);
    refuse_block(32'd171, 32'h01fffff1, 32'd16, STATUS_BAD_ADDRESS);
    send_request(32'd172, OP_READ_BLOCK, 16'd0, 32'h01fffff0);
    request_words.delete();
    check_block(32'd172, 25'h1fffff0, 16);
    expect_silence(20, "frames after the read that ends at the last word of the buffer");
    finish_test("block_end_wrap");

    // Each round resets eth_tx alone while one of the first four accesses
    // of a 40-register read is open, with the target answering 150 to 250
    // bus cycles after bus_req. A READ_REG of 0x0022 follows 2 us after the
    // reset, and in the last round as soon as the reset ends.
    $display("test eth_tx_reset_access: an eth_tx reset in mid-access keeps the bus fields, and the next access waits for the answer");
    slow_target = 1'b1;
    bus_watch   = 1'b1;
    begin
      int rounds;
      int overtaken;
      rounds    = short_run ? 2 : 10;
      overtaken = 0;
      for (int round = 0; round < rounds; round++) begin
        logic [31:0] seq;
        bit          early;
        bit          in_access;
        int          target_access;
        int          lead;
        int          hold;
        int          requests_before;
        int          changes_before;
        int          early_before;
        int          closes_at_reset;
        int          waited;
        logic [15:0] reset_address;
        realtime     reset_start;
        realtime     reset_end;
        realtime     sent_time;
        realtime     answer_time;
        seq             = 32'd200 + 32'(2 * round);
        early           = round == rounds - 1;
        target_access   = random_range(0, 3);
        lead            = early ? random_range(1, 30) : random_range(1, 140);
        hold            = random_range(20, 400);
        requests_before = watched_requests;
        changes_before  = changed_accesses;
        early_before    = early_requests;

        // open the read and wait for its chosen access
        send_request(seq, OP_READ_REG, 16'd40, 32'h000003fb);
        waited = 0;
        while (watched_requests < requests_before + 1 && waited < 20000) begin
          @(posedge bus_clk);
          waited++;
        end
        check(watched_requests > requests_before && open_address == 16'h03fb,
              $sformatf("round %0d: the read's first access is to 0x%04h, expected 0x03fb", round, open_address));
        while (watched_requests < requests_before + target_access + 1 && waited < 20000) begin
          @(posedge bus_clk);
          waited++;
        end
        repeat (lead) @(posedge bus_clk);

        // reset eth_tx alone
        @(negedge eth_tx_clk);
        in_access       = access_open;
        reset_address   = open_address;
        closes_at_reset = close_times.size();
        reset_start     = $realtime;
        eth_tx_rst      = 1'b1;
        #(hold);
        @(negedge eth_tx_clk);
        eth_tx_rst = 1'b0;
        reset_end  = $realtime;
        $display("  round %0d: reset of %0.0f ns, %0d bus cycles into access %0d (0x%04h)", round,
                 reset_end - reset_start, lead, target_access, reset_address);
        check(in_access, $sformatf("round %0d: the reset did not fall inside an open access", round));

        // send the next request and take its reply, asking once more if it was lost
        if (!early) #2000;
        send_request(seq + 32'd1, OP_READ_REG, 16'd3, 32'h00000022);
        sent_time = $realtime;
        waited    = 0;
        while (seen_lengths.size() == 0 && waited < 100 * 125) begin
          @(posedge eth_tx_clk);
          waited++;
        end
        if (seen_lengths.size() == 0) begin
          $display("  round %0d: no reply to seq %0d after 100 us, request repeated", round, seq + 32'd1);
          send_request(seq + 32'd1, OP_READ_REG, 16'd3, 32'h00000022);
        end
        check_reply(seq + 32'd1, OP_READ_REG, STATUS_OK, 16'd3, 32'h00000022);
        if (reply.size() >= 66)
          for (int i = 0; i < 3; i++)
            check(get32(54 + 4 * i) == registers[16'h0022 + i],
                  $sformatf("round %0d: register 0x%04h read 0x%08h, expected 0x%08h", round, 16'h0022 + 16'(i),
                            get32(54 + 4 * i), registers[16'h0022 + i]));

        // let every access end, then judge the round
        waited = 0;
        while ((access_open || slow_busy) && waited < 1000) begin
          @(posedge bus_clk);
          waited++;
        end
        answer_time = close_times.size() > closes_at_reset ? close_times[closes_at_reset] : $realtime;
        if (sent_time < answer_time) begin
          overtaken++;
          $display("  round %0d: next request received %0.0f ns after the reset, %0.0f ns before the answer", round,
                   sent_time - reset_end, answer_time - sent_time);
        end else begin
          $display("  round %0d: next request received %0.0f ns after the reset, %0.0f ns after the answer", round,
                   sent_time - reset_end, sent_time - answer_time);
        end
        if (early) check(sent_time < answer_time, $sformatf("round %0d: the next request came after the answer", round));
        check(changed_accesses == changes_before,
              $sformatf("round %0d: bus fields changed inside %0d accesses, first to %s", round,
                        changed_accesses - changes_before, first_change));
        check(early_requests == early_before,
              $sformatf("round %0d: %0d bus_req inside an open access, first %s", round, early_requests - early_before,
                        first_request));
        first_change  = "";
        first_request = "";
      end
      $display("  the next request came before the interrupted access ended in %0d of %0d rounds", overtaken, rounds);
    end
    bus_watch   = 1'b0;
    slow_target = 1'b0;
    finish_test("eth_tx_reset_access");

    $display("test vote_health: no copy disagreed during the run");
    check(count_mismatch == 0, $sformatf("%0d cycles with a vote mismatch", count_mismatch));
    check(bad_frames == 0, $sformatf("%0d frames from the probe with a bad preamble or FCS", bad_frames));
    finish_test("vote_health");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host link testbench failed");
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "host link testbench timed out");
  end

endmodule
