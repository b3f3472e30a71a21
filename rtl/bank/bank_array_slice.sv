// Bank array slice for one core
(* keep_hierarchy *)
module bank_array_slice
  import eltanin_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // shared write path
  input  logic [2:0][2:0]  write_count,     // one per control copy
  input  logic [2:0][2:0]  rotate_count,    // records in the rotation register, one per control copy
  input  logic [3:0]       write_pending,   // records in the staging and rotation registers
  input  logic [3:0][71:0] write_word,

  // watermark
  input  logic [47:0]      wm_in,
  input  logic [5:0]       wm_in_parity,
  input  logic             wm_in_valid,
  output logic [12:0]      bank_free,

  // merge side
  output logic             head_valid,
  output logic [63:0]      head_record,
  output logic [7:0]       head_parity,
  output logic [1:0]       head_status,
  output logic             next_valid,
  output logic [63:0]      next_record,
  output logic [7:0]       next_parity,
  output logic [1:0]       next_status,
  output logic             after_valid,
  output logic [63:0]      after_record,
  output logic [7:0]       after_parity,
  output logic [1:0]       after_status,
  input  logic             pop,
  output logic [47:0]      wm_out,
  output logic [5:0]       wm_out_parity,
  output logic             empty,
  output logic [12:0]      level,

  output logic [2:0]       vote_mismatch
);

  localparam int SLOTS    = 5;
  localparam int WM_DELAY = 7;

  // triplicated pointers and counts
  // The pointers wrap at 4,096 entries. The commit pointer never leads the
  // read pointer by a whole bank, because a read is issued as soon as an entry
  // is committed and the entries read then count in the level, so equal
  // pointers always mean that nothing is readable. Records spend a cycle in
  // the shared staging register, a cycle in the shared rotation register and
  // a cycle in this slice's write register before they reach the RAM. The
  // counts of the shared registers are kept with the shared write control.
  // The row after the commit pointer's row is kept as well, so that a write
  // address is one multiplexer from the vote.
  typedef struct packed {
    logic [12:0] free;              // 4,096 less the level, for the parser
    logic [11:0] commit_pointer;    // first entry not yet in the RAM
    logic [9:0]  commit_row_after;  // commit pointer bits 11:2 plus one
    logic [2:0]  loaded;            // records in the write register
    logic [11:0] read_pointer;      // next entry to read
    logic [SLOTS-1:0] filled;       // queue slots in use, slot 0 first
    logic        fetch_valid;       // read data leaves the RAM this cycle
    logic        decode_valid;      // the read register holds a word read
    logic        check_valid;       // the syndrome register holds it
    logic        readable;          // read pointer below the commit pointer
    logic        rereading;         // the head is being read again from the RAM
    logic        hold;              // the read register keeps its word unless the head is popped
    logic        hold_taken;        // the same with the head popped
    logic        settled;           // the head slot kept its word in the last cycle
    logic [SLOTS-1:0] land;         // slot that the word in the syndrome register lands in
  } control_t;

  localparam int       CONTROL_BITS  = $bits(control_t);
  function automatic control_t control_reset();
    control_t value;
    value                  = '0;
    value.free             = 13'd4096;
    value.commit_row_after = 10'd1;
    return value;
  endfunction

  localparam control_t CONTROL_RESET = control_reset();

  logic [CONTROL_BITS-1:0] control_q [3];
  logic [CONTROL_BITS-1:0] control_voted [3];
  /* verilator lint_off UNUSEDSIGNAL */
  control_t                control;
  /* verilator lint_on UNUSEDSIGNAL */
  assign control = control_voted[0];

  // read issue: one committed entry per cycle while the output queue has room for everything in flight
  // A pop in the same cycle counts as room, so that a run of pops keeps three
  // entries queued behind the three stages of the read. The RAM itself is
  // read whenever an entry is readable, and a read that is not issued is
  // discarded, which keeps the merge's pop out of the path to the RAM read
  // control. The slots and the read register hold six entries, so the queue
  // is full when the slots filled and the reads in flight make up six.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic read_issue(input control_t state, input logic take);
    logic [1:0] claimed;
    logic       full;
    claimed = 2'(state.fetch_valid) + 2'(state.decode_valid) + 2'(state.check_valid);
    full    = claimed != 2'd0 && state.filled[SLOTS - int'(claimed)];
    return state.readable && (!full || take);
  endfunction

  // The queue fill is a thermometer code, so that the slot controls and the
  // valid outputs are a gate or two from the flip-flops.
  function automatic logic [SLOTS-1:0] queue_next(input logic [SLOTS-1:0] filled, input logic arrive,
                                                  input logic take);
    if (arrive && !take) return {filled[SLOTS-2:0], 1'b1};
    if (take && !arrive) return {1'b0, filled[SLOTS-1:1]};
    return filled;
  endfunction

  function automatic logic [2:0] queue_count(input logic [SLOTS-1:0] filled);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < SLOTS; i++) count += 3'(filled[i]);
    return count;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Read the head again from the RAM when it fails the merge's own check,
  // because the merge then neither releases nor pops it. The entry is freed
  // only by a pop, so the RAM still holds it.
  logic [2:0] head_failed;

  for (genvar c = 0; c < 3; c++) begin : gen_copy
    control_t voted_copy;
    control_t next_copy;
    logic        issue_copy;
    logic        take_copy;
    logic        reread_copy;
    logic        arrive_copy;
    logic [3:0]  behind_copy;
    logic [11:0] step_copy;
    logic        arrive_after;
    logic        advance_copy;
    logic [11:0] commit_after;
    logic        row_carry;
    logic [11:0] read_after;
    logic        readable_after;
    logic        readable_stay;
    logic [3:0]  free_change;

    assign voted_copy = control_voted[c];
    assign take_copy  = pop && voted_copy.filled[0];
    assign issue_copy = read_issue(voted_copy, take_copy);

    // The reread word replaces the head and takes no slot of its own.
    assign reread_copy = voted_copy.filled[0] && voted_copy.settled && head_failed[c] && !voted_copy.rereading &&
                         !take_copy;
    assign arrive_copy = voted_copy.check_valid && !voted_copy.rereading;

    // Step the read pointer back to the head's entry, or on by an issued read,
    // in one adder. A subtraction and a multiplexer cost twice the LUTs.
    assign behind_copy = 4'(queue_count(voted_copy.filled)) + 4'(voted_copy.fetch_valid) +
                         4'(voted_copy.decode_valid) + 4'(voted_copy.check_valid);
    assign step_copy   = reread_copy ? {8'hff, ~behind_copy} : 12'd0;

    // add the pop and subtract the write in one adder
    assign free_change = 4'(take_copy) - 4'(write_count[c]);

    // compare the next commit pointer with both possible read pointers, then pick
    assign commit_after   = voted_copy.commit_pointer + 12'(voted_copy.loaded);
    assign row_carry      = 3'(voted_copy.commit_pointer[1:0]) + voted_copy.loaded >= 3'd4;
    assign read_after     = voted_copy.read_pointer + 12'd1;
    assign readable_after = read_after != commit_after;
    assign readable_stay  = voted_copy.read_pointer != commit_after;

    always_comb begin
      next_copy.free           = voted_copy.free + {{9{free_change[3]}}, free_change};
      next_copy.commit_pointer = commit_after;
      next_copy.commit_row_after = voted_copy.commit_row_after + 10'(row_carry);
      next_copy.loaded         = rotate_count[c];
      next_copy.read_pointer   = voted_copy.read_pointer + step_copy + 12'(reread_copy || issue_copy);
      next_copy.filled         = queue_next(voted_copy.filled, arrive_copy, take_copy);
      advance_copy             = !(take_copy ? voted_copy.hold_taken : voted_copy.hold);
      next_copy.fetch_valid    = issue_copy;
      next_copy.decode_valid   = advance_copy ? voted_copy.fetch_valid : 1'b1;
      next_copy.check_valid    = advance_copy && voted_copy.decode_valid;
      next_copy.readable       = issue_copy ? readable_after : readable_stay;
      next_copy.rereading      = voted_copy.rereading && !voted_copy.check_valid;
      next_copy.settled        = !(take_copy || voted_copy.land[0]);

      // drop the queue behind the head and every read in flight, then read from the head's entry
      if (reread_copy) begin
        next_copy.filled       = SLOTS'(1);
        next_copy.fetch_valid  = 1'b0;
        next_copy.decode_valid = 1'b0;
        next_copy.check_valid  = 1'b0;
        next_copy.readable     = 1'b1;
        next_copy.rereading    = 1'b1;
      end

      // A word moves on from the read register only if the slots will have
      // room for it a cycle later without a pop. Otherwise it waits there,
      // where SECDED still covers it, and no read is in flight behind it. The
      // decision is made a cycle ahead for both values of the pop.
      arrive_after         = next_copy.check_valid && !next_copy.rereading;
      next_copy.hold       = next_copy.decode_valid && (arrive_after ? next_copy.filled[SLOTS-2]
                                                                     : next_copy.filled[SLOTS-1]);
      next_copy.hold_taken = next_copy.decode_valid && arrive_after && next_copy.filled[SLOTS-1];

      // The word in the syndrome register lands behind the last filled slot,
      // or one slot lower when the head leaves in the same cycle. A reread
      // word lands on the head.
      next_copy.land = next_copy.rereading ? SLOTS'(next_copy.check_valid)
                                           : {SLOTS{arrive_after}} & {next_copy.filled[SLOTS-2:0], 1'b1} &
                                             ~next_copy.filled;
    end

    tmr_reg #(.WIDTH(CONTROL_BITS), .RESET_VALUE(CONTROL_RESET), .REPORT_MISMATCH(c == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (control_q[(c + 1) % 3]),
      .copy_b   (control_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (next_copy),
      .q        (control_q[c]),
      .voted    (control_voted[c]),
      .mismatch (vote_mismatch[c])
    );
  end

  // take the level from the free count
  assign bank_free = control.free;
  assign level     = 13'd4096 - control.free;
  assign empty     = control.free == 13'd4096;

  // register the shared words next to this bank's RAMs
  logic [3:0][71:0] loaded_word;

  always_ff @(posedge clk) begin
    loaded_word <= write_word;
  end

  // entries commit_pointer .. commit_pointer+loaded-1 go to the RAM this cycle
  // Sub-banks below the commit pointer's own take the row after its row.
  logic [9:0]      commit_row;
  logic [3:0]      ram_write;
  logic [3:0][9:0] ram_write_row;

  assign commit_row = control.commit_pointer[11:2];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] slot;
      slot             = 2'(s) - control.commit_pointer[1:0];
      ram_write[s]     = 3'(slot) < control.loaded;
      ram_write_row[s] = 2'(s) < control.commit_pointer[1:0] ? control.commit_row_after : commit_row;
    end
  end

  // sub-bank RAMs, entry e in sub-bank e mod 4
  logic [3:0]       ram_read;
  logic [3:0][71:0] ram_read_word;

  for (genvar s = 0; s < 4; s++) begin : gen_bank
    assign ram_read[s] = control.readable && control.read_pointer[1:0] == 2'(s);

    bank_array_ram #(.DEPTH(1024)) ram (
      .clk           (clk),
      .write_enable  (ram_write[s]),
      .write_address (ram_write_row[s]),
      .write_data    (loaded_word[s]),
      .read_enable   (ram_read[s]),
      .read_address  (control.read_pointer[11:2]),
      .read_data     (ram_read_word[s])
    );
  end

  // merge the sub-banks, where only the one read last cycle is non-zero
  // The RAM output arrives late in the cycle, so nothing else comes before
  // this register.
  logic [71:0] read_word;
  logic        read_move;

  // The enable drives the whole read register, which sits by RAMs spread
  // over many columns, so it is one LUT from the votes of the hold flags.
  assign read_move = !(pop ? control.hold_taken : control.hold);

  always_ff @(posedge clk) begin
    logic [71:0] merged;
    merged = '0;
    for (int s = 0; s < 4; s++) merged |= ram_read_word[s];
    if (read_move) read_word <= merged;
  end

  // take the syndrome and the byte parity of the word read
  // The syndrome is held in three flip-flops and voted where it is used, so
  // that an upset there cannot flip a good bit or discard a good entry. An
  // upset in the held data shows as a parity failure at the head.
  logic [63:0] check_data;
  logic [7:0]  check_parity;
  logic [7:0]  check_syndrome [3];

  always_ff @(posedge clk) begin
    check_data   <= read_word[63:0];
    check_parity <= byte_parity64(read_word[63:0]);
  end

  for (genvar k = 0; k < 3; k++) begin : gen_syndrome
    bank_array_hold #(.WIDTH(8)) hold (
      .clk (clk),
      .d   (secded_syndrome(read_word)),
      .q   (check_syndrome[k])
    );
  end

  // find the flipped bit from the syndrome nibbles
  // The nets are kept to steer synthesis towards a shallower decode.
  (* keep *) logic [7:0]  syndrome;
  (* keep *) logic [15:0] low_match;
  (* keep *) logic [15:0] high_match;
  logic [63:0] flip;
  logic [7:0]  byte_flip;

  always_comb begin
    syndrome = (check_syndrome[0] & check_syndrome[1]) | (check_syndrome[0] & check_syndrome[2]) |
               (check_syndrome[1] & check_syndrome[2]);
    for (int v = 0; v < 16; v++) begin
      low_match[v]  = syndrome[3:0] == 4'(v);
      high_match[v] = syndrome[7:4] == 4'(v);
    end
    for (int i = 0; i < 64; i++) begin
      logic [7:0] column;
      column  = secded_column(i);
      flip[i] = low_match[column[3:0]] && high_match[column[7:4]];
    end
    for (int b = 0; b < 8; b++) byte_flip[b] = |flip[8*b +: 8];
  end

  // classify the syndrome from the weights of its nibbles
  // Weights 1 and 3 are check and data columns, and eight weight-5 codes
  // are data columns too. Every other non-zero syndrome is uncorrectable.
  (* keep *) logic low_odd;
  (* keep *) logic low_odd_or_zero;
  (* keep *) logic low_zero_or_two;
  (* keep *) logic low_zero;
  (* keep *) logic low_one;
  (* keep *) logic low_three;
  (* keep *) logic high_zero;
  (* keep *) logic high_one;
  (* keep *) logic high_one_below_eight;
  (* keep *) logic high_two;
  (* keep *) logic high_three;
  (* keep *) logic single_or_triple;
  (* keep *) logic zero_single_or_triple;
  (* keep *) logic pair_weighted;
  (* keep *) logic weight_five_even_high;
  (* keep *) logic weight_five_odd_high;
  logic [1:0] read_status;

  always_comb begin
    low_odd               = ^syndrome[3:0];
    low_odd_or_zero       = ^syndrome[3:0] || syndrome[3:0] == 4'd0;
    low_zero_or_two       = $countones(syndrome[3:0]) == 0 || $countones(syndrome[3:0]) == 2;
    low_zero              = syndrome[3:0] == 4'd0;
    low_one               = $countones(syndrome[3:0]) == 1;
    low_three             = $countones(syndrome[3:0]) == 3;
    high_zero             = syndrome[7:4] == 4'd0;
    high_one              = $countones(syndrome[7:4]) == 1;
    high_one_below_eight  = $countones(syndrome[7:4]) == 1 && !syndrome[7];
    high_two              = $countones(syndrome[7:4]) == 2;
    high_three            = $countones(syndrome[7:4]) == 3;

    single_or_triple      = (high_zero && low_odd) || (high_one && low_zero_or_two);
    zero_single_or_triple = (high_zero && low_odd_or_zero) || (high_one && low_zero_or_two);
    pair_weighted         = (high_two && low_one) || (high_three && low_zero);
    weight_five_even_high = (high_match[3] && low_three) || (high_match[5] && low_match[7]);
    weight_five_odd_high  = high_one_below_eight && low_match[15];

    read_status[0] = single_or_triple || pair_weighted || weight_five_even_high || weight_five_odd_high;
    read_status[1] = !(zero_single_or_triple || pair_weighted || weight_five_even_high || weight_five_odd_high);
  end

  // output queue: slot 0 is the head, slot 1 the next entry, slot 2 the one after
  logic [SLOTS-1:0][63:0] slot_record;
  logic [SLOTS-1:0][7:0]  slot_parity;
  logic [SLOTS-1:0][1:0]  slot_status;
  logic [SLOTS-1:0][1:0]  status_copy [3];
  logic [SLOTS-1:0]       land;
  logic                   take;
  logic [SLOTS-1:0]       load;
  logic [SLOTS-1:0]       enable;

  // The slot enables reach every bit of the queue, so they are one LUT from
  // the votes of the landing slot, worked out a cycle ahead in the copies.
  // The head flag and the landing slot are voted here apart from the copies'
  // own voters. Synthesis otherwise shares the head slot's enable with copy
  // 0's next settled flag, which is its inverse, and the enable then passes
  // through that copy's logic.
  control_t   slot_copy [3];
  logic       slot_head;

  for (genvar k = 0; k < 3; k++) begin : gen_slot_copy
    assign slot_copy[k] = control_q[k];
  end

  tmr_vote #(.WIDTH(SLOTS + 1)) slot_vote (
    .a     ({slot_copy[0].filled[0], slot_copy[0].land}),
    .b     ({slot_copy[1].filled[0], slot_copy[1].land}),
    .c     ({slot_copy[2].filled[0], slot_copy[2].land}),
    .voted ({slot_head, land}));

  assign take   = pop && slot_head;
  assign load   = take ? {1'b0, land[SLOTS-1:1]} : land;
  assign enable = {SLOTS{take}} | land;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (enable[i]) begin
        if (load[i]) begin
          slot_record[i] <= check_data ^ flip;
          slot_parity[i] <= check_parity ^ byte_flip;
        end else if (i < SLOTS - 1) begin
          slot_record[i] <= slot_record[i+1];
          slot_parity[i] <= slot_parity[i+1];
        end
      end
    end
  end

  // Keep the slots' ECC status in three copies, each loaded, shifted and
  // held from the vote. A single flipped status would show a good head as
  // uncorrectable, which the merge closes with a gap.
  for (genvar k = 0; k < 3; k++) begin : gen_status
    bank_array_status #(.SLOTS(SLOTS)) queue (
      .clk         (clk),
      .enable      (enable),
      .load        (load),
      .read_status (read_status),
      .voted       (slot_status),
      .status      (status_copy[k])
    );
  end

  tmr_vote #(.WIDTH(2 * SLOTS)) status_vote (
    .a     (status_copy[0]),
    .b     (status_copy[1]),
    .c     (status_copy[2]),
    .voted (slot_status));

  // Check the head a cycle ahead of its use, and use the check only while the
  // head slot has kept its word since, so that the parity tree is off the path
  // into the read pointer. Each control copy takes its own flip-flop of the
  // result, because a false failure read by every copy would start a reread of
  // a good head, which the merge could then pop.
  for (genvar k = 0; k < 3; k++) begin : gen_head_check
    bank_array_hold #(.WIDTH(1)) hold (
      .clk (clk),
      .d   (slot_status[0] != ECC_UNCORRECTABLE && !merge_pkg::steering_sound(slot_record[0], slot_parity[0])),
      .q   (head_failed[k])
    );
  end

  assign head_valid  = control.filled[0];
  assign head_record = slot_record[0];
  assign head_parity = slot_parity[0];
  assign head_status = slot_status[0];
  assign next_valid  = control.filled[1];
  assign next_record = slot_record[1];
  assign next_parity = slot_parity[1];
  assign next_status = slot_status[1];
  assign after_valid  = control.filled[2];
  assign after_record = slot_record[2];
  assign after_parity = slot_parity[2];
  assign after_status = slot_status[2];

  // delay the watermark by the write-to-head latency of an empty bank
  // Hold the last valid watermark at the input and delay it without enables,
  // so that no flip-flop deep in the slice enables all of wm_out.
  logic [47:0]               held_mark;
  logic [5:0]                held_parity;
  logic [WM_DELAY-2:0][47:0] delay_mark;
  logic [WM_DELAY-2:0][5:0]  delay_parity;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_mark   <= '0;
      held_parity <= '0;
    end else if (wm_in_valid) begin
      held_mark   <= wm_in;
      held_parity <= wm_in_parity;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_mark   <= '0;
      delay_parity <= '0;
    end else begin
      delay_mark   <= {delay_mark[WM_DELAY-3:0], held_mark};
      delay_parity <= {delay_parity[WM_DELAY-3:0], held_parity};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wm_out        <= '0;
      wm_out_parity <= '0;
    end else begin
      wm_out        <= delay_mark[WM_DELAY-2];
      wm_out_parity <= delay_parity[WM_DELAY-2];
    end
  end

`ifndef SYNTHESIS
  // count the entries in flight, for the level check and the testbench
  logic [11:0] unread;
  logic [3:0]  pending;
  logic [2:0]  in_flight;
  assign unread    = control.commit_pointer - control.read_pointer;
  assign pending   = write_pending + 4'(control.loaded);
  // a reread head is counted in its slot and again in the read
  assign in_flight = queue_count(control.filled) + 3'(control.fetch_valid) + 3'(control.decode_valid) +
                     3'(control.check_valid) - 3'(control.rereading);

  /* verilator lint_off SYNCASYNCNET */
  // A read never meets a write to the same entry, because reads stay below
  // the commit pointer and writes start at it.
  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 4; s++) begin
        if (ram_write[s] && ram_read[s] && ram_write_row[s] == control.read_pointer[11:2])
          $error("bank_array_slice: read and write of entry %0d in one cycle", {control.read_pointer[11:2], 2'(s)});
      end
      if (pop && !head_valid) $error("bank_array_slice: pop with no head");
      if (pop && control.rereading) $error("bank_array_slice: pop of a head being read again");
      if (13'(write_count[0]) > bank_free)
        $error("bank_array_slice: write of %0d with %0d free", write_count[0], bank_free);
      if (level != 13'(unread) + 13'(pending) + 13'(in_flight))
        $error("bank_array_slice: level %0d against the pointers", level);
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
