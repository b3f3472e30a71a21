// Address-match table with SECDED
module trigger_match_table
  import eltanin_pkg::*;
#(
  parameter int NUM_ENTRIES = 8,
  localparam int WORDS = 2 * NUM_ENTRIES,
  localparam int ADDRESS_BITS = $clog2(WORDS),
  localparam int CONTROL_BITS = 11
) (
  input  logic                    clk,
  input  logic                    rst,

  // configuration writes, encoded here
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data,

  // scrub port
  input  logic                    scrub_read,
  input  logic [ADDRESS_BITS-1:0] scrub_address,
  output logic                    scrub_ack,
  output logic [71:0]             scrub_word,
  input  logic                    scrub_write,
  input  logic [71:0]             scrub_write_word,
  output logic                    scrub_dropped,

  // stored words, as read by the compares
  output logic [63:0]             data [WORDS],

  // per control copy: a word in service failed its check in the last cycle,
  // and the words taken out
  output logic                    in_error [3],
  output logic [WORDS-1:0]        lost [3],
  output logic                    corrected [3],
  output logic                    uncorrectable,
  output logic                    mismatch
);

  logic [71:0] stored [WORDS];

  // syndrome of every word, registered once per control copy
  logic [WORDS-1:0] word_error;
  logic [WORDS-1:0] error_q [3];

  always_comb
    for (int w = 0; w < WORDS; w++) word_error[w] = secded_syndrome(stored[w]) != 8'h00;

  // repair state: idle, read the word, correct it, write it back
  typedef enum logic [2:0] {
    REPAIR_IDLE,
    REPAIR_READ,
    REPAIR_CHECK,
    REPAIR_FIX,
    REPAIR_WRITE
  } phase_t;

  typedef struct packed {
    phase_t                  phase;
    logic [ADDRESS_BITS-1:0] address;
    logic                    address_parity;
    logic                    dirty;       // the word was written after the repair read it
    logic [1:0]              rest;        // cycles until the flags show the word just written
    logic                    scrub_wait;  // a scrub read waits for the read path or for its address
    logic                    scrub_busy;  // the scrub read is on the read path
    logic                    scrub_dirty; // the scrubbed word was written after its read
    logic [ADDRESS_BITS-1:0] scrub_at;
    logic                    scrub_parity;
    logic [WORDS-1:0]        lost;
  } repair_t;

  repair_t copy_next  [3];
  repair_t copy_voted [3];
  /* verilator lint_off UNUSEDSIGNAL */
  repair_t current;
  /* verilator lint_on UNUSEDSIGNAL */
  assign current = copy_voted[0];

  for (genvar k = 0; k < 3; k++) begin : gen_flags
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        error_q[k]  <= '0;
        in_error[k] <= 1'b0;
      end else begin
        error_q[k]  <= word_error;
        in_error[k] <= (word_error & ~copy_voted[k].lost) != '0;
      end
    end
  end

  // storage, one write a cycle, a cycle after it is chosen
  logic                    store;
  logic [ADDRESS_BITS-1:0] store_address;
  logic [71:0]             store_word;
  logic                    store_q;
  logic [ADDRESS_BITS-1:0] store_address_q;
  logic                    store_address_parity;
  logic [71:0]             store_word_q;

  // read path, shared by the repair and the scrub port
  // The read address is registered from copy 0's next state, which keeps the
  // votes and the address choice out of the read multiplexer's path. It
  // carries parity, and a word read from an address that fails the check is
  // written back neither by the repair nor by the scrubber. The parity is
  // chosen with the address from the copy's state, where it was formed beside
  // the address, so no parity tree follows the choice.
  logic [71:0] read_word;
  logic [71:0] fixed_word;
  logic        fixed_bad;

  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] read_address_next;
  logic                    read_address_parity;
  logic                    misread;
  logic                    read_misread;
  logic                    checked_misread;
  logic                    fixed_misread;

  logic                    read_parity_next;

  assign read_address_next = (copy_next[0].phase == REPAIR_READ) ? copy_next[0].address : copy_next[0].scrub_at;
  assign read_parity_next  = (copy_next[0].phase == REPAIR_READ) ? copy_next[0].address_parity
                                                                 : copy_next[0].scrub_parity;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_address        <= '0;
      read_address_parity <= 1'b0;
    end else begin
      read_address        <= read_address_next;
      read_address_parity <= read_parity_next;
    end
  end

  assign misread = ^read_address != read_address_parity;

  always_ff @(posedge clk) begin
    read_word    <= stored[read_address];
    read_misread <= misread;
  end

  // take the syndrome, then correct the data bits or the check bits it names
  logic [71:0] checked_word;
  logic [7:0]  checked_syndrome;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0] correction;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  status;

  always_ff @(posedge clk) begin
    checked_word     <= read_word;
    checked_syndrome <= secded_syndrome(read_word);
    checked_misread  <= read_misread;
  end

  assign correction = secded_correct(checked_word[63:0], checked_syndrome);
  assign status     = syndrome_status(checked_syndrome);

  always_ff @(posedge clk) begin
    fixed_word <= {checked_word[71:64] ^ (single_bit(checked_syndrome) ? checked_syndrome : 8'h00),
                   correction[63:0]};
    fixed_bad  <= status == ECC_UNCORRECTABLE;
    fixed_misread <= checked_misread;
  end

  // writes this cycle
  // The repair's write is noted a cycle ahead, from copy 0's next state and
  // the word as checked. The store takes a host write first, so a host
  // write to the word being repaired needs no test of its own, and the
  // address compare stays out of the store's 77 enables.
  logic repair_due;
  logic repair_ready;
  logic scrub_writes;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) repair_ready <= 1'b0;
    else     repair_ready <= current.phase == REPAIR_FIX && status != ECC_UNCORRECTABLE
                             && !checked_misread && !copy_next[0].dirty;
  end

  assign repair_due    = current.phase == REPAIR_WRITE && repair_ready;
  assign scrub_writes  = scrub_write && !current.scrub_dirty && !write && !repair_due;

  if (WORDS != 16) begin : gen_words_check
    $error("trigger_match_table: the repair's search is built for 16 words");
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    logic [WORDS-1:0]        pending_q;
    logic [ADDRESS_BITS-1:0] first;
    logic                    first_parity;

    // note the words that wait for the repair
    // The flags are registered from the vote of the words taken out, which
    // keeps the vote out of the search. The rest count after a write covers
    // the extra cycle.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) pending_q <= '0;
      else     pending_q <= error_q[k] & ~copy_voted[k].lost;
    end

    // lowest flagged word, found in groups of four
    // A flat search became a chain of eight LUT levels. The group that holds
    // the lowest flagged word then picks its own lowest word.
    always_comb begin
      logic [WORDS/4-1:0] any;
      logic [1:0]         low [WORDS/4];
      logic [1:0]         group;
      for (int g = 0; g < WORDS / 4; g++) begin
        any[g] = pending_q[4 * g +: 4] != 4'd0;
        low[g] = pending_q[4 * g]     ? 2'd0
               : pending_q[4 * g + 1] ? 2'd1
               : pending_q[4 * g + 2] ? 2'd2 : 2'd3;
      end
      group = 2'd0;
      for (int g = WORDS / 4 - 1; g >= 0; g--) if (any[g]) group = 2'(g);
      first        = {group, low[group]};
      first_parity = ^first;
    end

    always_comb begin
      repair_t s;
      s = copy_voted[k];

      case (s.phase)
        REPAIR_IDLE: begin
          if (pending_q != '0 && s.rest == 2'd0) begin
            s.phase          = REPAIR_READ;
            s.address        = first;
            s.address_parity = first_parity;
          end
          if (s.rest != 2'd0) s.rest = s.rest - 2'd1;
        end
        REPAIR_READ: begin
          s.phase = REPAIR_CHECK;
          s.dirty = store_q && store_address_q == s.address;
        end
        REPAIR_CHECK: s.phase = REPAIR_FIX;
        REPAIR_FIX:   s.phase = REPAIR_WRITE;
        default: begin
          s.phase = REPAIR_IDLE;
          s.rest  = 2'd3;
          if (fixed_bad && !fixed_misread && !s.dirty) s.lost[s.address] = 1'b1;
        end
      endcase

      // the scrub read takes the read path from the registered address, a
      // cycle after its request, when the repair leaves the path free
      s.scrub_busy = 1'b0;
      if (copy_voted[k].scrub_wait && copy_voted[k].phase != REPAIR_READ) begin
        s.scrub_wait  = 1'b0;
        s.scrub_busy  = 1'b1;
        s.scrub_dirty = (store_q && store_address_q == s.scrub_at) || misread;
      end
      if (scrub_read) begin
        s.scrub_wait   = 1'b1;
        s.scrub_at     = scrub_address;
        s.scrub_parity = ^scrub_address;
      end

      // note writes to the words being read back
      if (write && write_address == copy_voted[k].address) s.dirty = 1'b1;
      if ((write || repair_due) && (write ? write_address : copy_voted[k].address) == s.scrub_at)
        s.scrub_dirty = 1'b1;
      if (write) s.lost[write_address] = 1'b0;

      copy_next[k] = s;
    end
    assign lost[k] = copy_voted[k].lost;

    // note each repair write once per control copy, a cycle later, so that
    // the vote and the write test stay out of the counters' adders
    always_ff @(posedge clk or posedge rst) begin
      if (rst) corrected[k] <= 1'b0;
      else     corrected[k] <= copy_voted[k].phase == REPAIR_WRITE && !fixed_bad && !fixed_misread
                               && !copy_voted[k].dirty && !(write && write_address == copy_voted[k].address);
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_field #(.WIDTH($bits(repair_t))) control (
    .clk        (clk),
    .rst        (rst),
    .copy_next  (copy_next),
    .copy_voted (copy_voted),
    .value      (),
    .mismatch   (mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    store         = write || repair_due || scrub_writes;
    store_address = write ? write_address : repair_due ? current.address : current.scrub_at;
    store_word    = write ? {secded_encode(write_data), write_data} : repair_due ? fixed_word : scrub_write_word;
  end

  // A control word holds 11 bits. The rest of its data bits are stored as
  // zero, so that its check and correction cover those 11 bits only.
  function automatic logic [71:0] trimmed(input logic [71:0] word, input int w);
    logic [71:0] kept;
    kept = word;
    if (w % 2 == 1) kept[63:CONTROL_BITS] = '0;
    return kept;
  endfunction

  // The address and word registers load only with a write, so an upset of
  // the enable repeats the last write. The address carries parity, and a
  // write whose address fails the check is dropped rather than sent to
  // another word.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) store_q <= 1'b0;
    else     store_q <= store;
  end

  always_ff @(posedge clk) begin
    if (store) begin
      store_address_q      <= store_address;
      store_address_parity <= ^store_address;
      store_word_q         <= store_word;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int w = 0; w < WORDS; w++) stored[w] <= '0;
    end else if (store_q && ^store_address_q == store_address_parity) begin
      for (int w = 0; w < WORDS; w++)
        if (store_address_q == ADDRESS_BITS'(w)) stored[w] <= trimmed(store_word_q, w);
    end
  end

  always_comb
    for (int w = 0; w < WORDS; w++) data[w] = stored[w][63:0];

  assign scrub_ack     = current.scrub_busy;
  assign scrub_word    = read_word;
  assign scrub_dropped = scrub_write && !scrub_writes;
  assign uncorrectable = current.phase == REPAIR_WRITE && fixed_bad && !fixed_misread && !current.dirty;

endmodule
