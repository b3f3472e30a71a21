// Event counters in block RAM
module trigger_counters
  import eltanin_pkg::*;
#(
  parameter int EVENTS = 25,
  localparam int COUNTERS = EVENTS + 2,
  localparam int WORDS = (COUNTERS + 1) / 2,
  localparam int ADDRESS_BITS = $clog2(WORDS),
  localparam int INDEX_BITS = $clog2(COUNTERS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic [EVENTS-1:0]     event_pulse [3],   // one vector per control copy

  // host read of one counter
  input  logic                  read,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic                  read_ack,
  output logic [31:0]           read_count,

  // every counter as last written
  output logic [31:0]           count [COUNTERS],
  output logic                  corrected,
  output logic                  uncorrectable,
  output logic                  mismatch
);

  localparam int PENDING_BITS = 4;
  localparam int TAKEN_BITS   = PENDING_BITS + 1;

  // Each word passes five stages, one word per cycle: its read is issued and
  // its pending events are taken, the events kept from an earlier visit are
  // added to them, the sum and the syndrome are formed, the word to write is
  // chosen, and it is written. A word is visited every WORDS cycles, so a
  // pending count holds at most WORDS events.
  typedef struct packed {
    logic [COUNTERS-1:0][PENDING_BITS-1:0] pending;
    logic [1:0][PENDING_BITS-1:0]          held;        // events taken from pending
    logic [1:0][TAKEN_BITS-1:0]            taken;       // the same with the kept ones, at the add
    logic [1:0][TAKEN_BITS-1:0]            chosen;      // the same a stage later
    logic [1:0][TAKEN_BITS-1:0]            kept;        // events of a word written back as read
    logic                                  keep_valid;
    logic [ADDRESS_BITS-1:0]               keep_word;
    logic                                  accept_valid; // re-encode an uncorrectable word
    logic [ADDRESS_BITS-1:0]               accept_word;
    logic [WORDS-1:0]                      taking;      // one-hot, the word being read
    logic [WORDS-1:0]                      zeroing;     // cleared at the word's next visit
    logic                                  add_zero;
    logic                                  choose_zero;
    logic                                  choose_accept;
    logic [ADDRESS_BITS-1:0]               read_word;
    logic [ADDRESS_BITS-1:0]               take_word;
    logic [ADDRESS_BITS-1:0]               add_word;
    logic [ADDRESS_BITS-1:0]               choose_word;
    logic [ADDRESS_BITS-1:0]               write_word;
    logic                                  reading;     // a host read waits for its word
    logic [INDEX_BITS-1:0]                 read_index;
  } visit_t;

  function automatic visit_t visit_reset();
    visit_t value;
    value             = '0;
    value.zeroing     = '1;
    value.add_zero    = 1'b1;
    value.choose_zero = 1'b1;
    value.taking      = WORDS'(1);
    value.take_word   = ADDRESS_BITS'(WORDS - 1);
    value.add_word    = ADDRESS_BITS'(WORDS - 2);
    value.choose_word = ADDRESS_BITS'(WORDS - 3);
    value.write_word  = ADDRESS_BITS'(WORDS - 4);
    return value;
  endfunction

  localparam visit_t VISIT_RESET = visit_reset();

  function automatic logic [ADDRESS_BITS-1:0] after(input logic [ADDRESS_BITS-1:0] word);
    return (word == ADDRESS_BITS'(WORDS - 1)) ? '0 : word + 1'b1;
  endfunction

  visit_t copy_next  [3];
  visit_t copy_voted [3];
  /* verilator lint_off UNUSEDSIGNAL */
  visit_t current;
  /* verilator lint_on UNUSEDSIGNAL */
  assign current = copy_voted[0];

  // store
  // Every word is written in every visit, so the write port has no enable
  // that an upset could take away. Reads and writes never meet on a word.
  (* ram_style = "block", no_rw_check *)
  logic [71:0] memory [WORDS];
  logic [71:0] read_word;
  logic [71:0] raw_q;
  logic [71:0] write_q;

  initial begin
    for (int w = 0; w < WORDS; w++) memory[w] = '0;
  end

  always_ff @(posedge clk) begin
    memory[current.write_word] <= write_q;
    read_word <= memory[current.read_word];
  end

  // register the word read, because the block RAM's output delay leaves no
  // room for the check in the same cycle
  // A word being cleared is taken as zero through the register's reset, with
  // copy 0's next value, which keeps the vote out of the carry chain.
  always_ff @(posedge clk) begin
    if (copy_next[0].add_zero) raw_q <= '0;
    else                       raw_q <= read_word;
  end

  // add the events to the word as read, and take its syndrome
  // The sum is registered with its check bits, so an upset of either
  // register is a single-bit error of the word written, which its next
  // visit corrects. The events added come from a register loaded with copy
  // 0's next value, which keeps the vote out of the carry chain. The
  // register is passed on and compared with the voted events a stage later,
  // and a word whose events disagree is written back as read.
  logic [1:0][TAKEN_BITS-1:0] addend_q;
  logic [1:0][TAKEN_BITS-1:0] addend_chosen_q;
  logic [32:0] sum [2];
  logic [63:0] total;
  logic [63:0] total_q;
  logic [7:0]  total_check_q;
  logic [71:0] read_q;
  logic [7:0]  syndrome_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sum[h] = {1'b0, raw_q[32 * h +: 32]} + 33'(addend_q[h]);
      total[32 * h +: 32] = sum[h][32] ? 32'hFFFF_FFFF : sum[h][31:0];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      addend_q        <= '0;
      addend_chosen_q <= '0;
    end else begin
      addend_q        <= copy_next[0].taken;
      addend_chosen_q <= addend_q;
    end
  end

  // encode each half of the sum on its own and take the saturated half's
  // check bits as a constant, so that the XOR trees follow the carry chains
  // at once
  localparam logic [7:0] LOW_ONES  = secded_encode({32'd0, 32'hFFFF_FFFF});
  localparam logic [7:0] HIGH_ONES = secded_encode({32'hFFFF_FFFF, 32'd0});

  logic [7:0] low_check;
  logic [7:0] high_check;
  assign low_check  = sum[0][32] ? LOW_ONES  : secded_encode({32'd0, sum[0][31:0]});
  assign high_check = sum[1][32] ? HIGH_ONES : secded_encode({sum[1][31:0], 32'd0});

  always_ff @(posedge clk) begin
    total_q       <= total;
    total_check_q <= low_check ^ high_check;
    read_q        <= raw_q;
    syndrome_q    <= secded_syndrome(raw_q);
  end

  // choose the word to write
  // A word that shows an error is written back corrected, or as read when
  // uncorrectable, and its events are kept for its next visit. A word being
  // cleared is written as zero instead. That visit
  // adds them, and re-encodes an uncorrectable word, which is counted once.
  // The choice needs only a nonzero syndrome, and the outcome is classified
  // beside it for the counts.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0] correction;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  status;
  logic        flagged;
  logic        misadded;
  logic        keeping;
  logic        fixable_q;
  logic        broken_q;
  logic [71:0] fixed_word;

  assign correction = secded_correct(read_q[63:0], syndrome_q);
  assign status     = syndrome_status(syndrome_q);
  assign flagged    = syndrome_q != 8'h00;
  assign misadded   = addend_chosen_q != current.chosen;
  assign keeping    = misadded || (flagged && !current.choose_zero && !current.choose_accept);
  assign fixed_word = {read_q[71:64] ^ (single_bit(syndrome_q) ? syndrome_q : 8'h00), correction[63:0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                 write_q <= '0;
    else if (keeping && current.choose_zero) write_q <= '0;
    else if (keeping)                        write_q <= fixed_word;
    else                                     write_q <= {total_check_q, total_q};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fixable_q <= 1'b0;
      broken_q  <= 1'b0;
    end else begin
      fixable_q <= !current.choose_zero && !current.choose_accept && status == ECC_CORRECTED;
      broken_q  <= !current.choose_zero && !current.choose_accept && status == ECC_UNCORRECTABLE;
    end
  end

  // each copy steps from its own vote and its own events
  for (genvar k = 0; k < 3; k++) begin : gen_copy
    always_comb begin
      visit_t              c;
      visit_t              n;
      logic [COUNTERS-1:0] arrived;
      logic                keep_hit;

      c = copy_voted[k];
      n = c;

      arrived = {broken_q, fixable_q, event_pulse[k]};

      // advance the stages
      n.read_word   = after(c.read_word);
      n.take_word   = c.read_word;
      n.add_word    = c.take_word;
      n.choose_word = c.add_word;
      n.write_word  = c.choose_word;
      for (int w = 0; w < WORDS; w++) n.taking[w] = after(c.read_word) == ADDRESS_BITS'(w);

      // take the events of the word being read
      n.held = '0;
      for (int w = 0; w < WORDS; w++)
        for (int h = 0; h < 2; h++)
          if (2 * w + h < COUNTERS && c.taking[w]) n.held[h] = n.held[h] | c.pending[2 * w + h];
      for (int i = 0; i < COUNTERS; i++)
        n.pending[i] = (c.taking[i / 2] ? '0 : c.pending[i]) + PENDING_BITS'(arrived[i]);

      // add the events kept from the word's last visit
      keep_hit = c.keep_valid && c.keep_word == c.take_word;
      for (int h = 0; h < 2; h++) n.taken[h] = TAKEN_BITS'(c.held[h]) + (keep_hit ? c.kept[h] : '0);
      if (keep_hit) n.keep_valid = 1'b0;
      n.add_zero = c.zeroing[c.take_word];

      n.chosen        = c.taken;
      n.choose_zero   = c.add_zero;
      n.choose_accept = c.accept_valid && c.accept_word == c.add_word;
      n.zeroing[c.add_word] = 1'b0;

      // keep the events of a word written back as read
      if (misadded || (flagged && !c.choose_zero && !c.choose_accept)) begin
        n.keep_valid = 1'b1;
        n.keep_word  = c.choose_word;
        n.kept       = c.chosen;
      end
      if (c.choose_accept) n.accept_valid = 1'b0;
      if (broken_q) begin
        n.accept_valid = 1'b1;
        n.accept_word  = c.write_word;
      end

      // host read, answered as the word is written
      if (c.reading && c.write_word == c.read_index[INDEX_BITS-1:1]) n.reading = 1'b0;
      if (read) begin
        n.reading    = 1'b1;
        n.read_index = read_index;
      end

      // An event in the cycle of the clear is counted after it. Events
      // taken before it are dropped, and every word is written as zero plus
      // its new events at its next visit.
      if (clear) begin
        for (int i = 0; i < COUNTERS; i++) n.pending[i] = PENDING_BITS'(arrived[i]);
        n.held         = '0;
        n.taken        = '0;
        n.chosen       = '0;
        n.keep_valid   = 1'b0;
        n.accept_valid = 1'b0;
        n.zeroing      = '1;
        n.add_zero     = 1'b1;
      end

      copy_next[k] = n;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_field #(.WIDTH($bits(visit_t)), .RESET_VALUE(VISIT_RESET)) control (
    .clk        (clk),
    .rst        (rst),
    .copy_next  (copy_next),
    .copy_voted (copy_voted),
    .value      (),
    .mismatch   (mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // show each counter as written
  // An upset of these registers lasts until the word's next visit.
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_count
    always_ff @(posedge clk or posedge rst) begin
      if (rst)                                             count[i] <= '0;
      else if (current.write_word == ADDRESS_BITS'(i / 2)) count[i] <= write_q[32 * (i % 2) +: 32];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_ack   <= 1'b0;
      read_count <= '0;
    end else begin
      read_ack <= current.reading && current.write_word == current.read_index[INDEX_BITS-1:1];
      if (current.reading) read_count <= write_q[32 * current.read_index[0] +: 32];
    end
  end

  assign corrected     = fixable_q;
  assign uncorrectable = broken_q;

endmodule
