// Bank array unit testbench
`timescale 1ns / 1ps

module tb_bank_array;

  localparam int CORES = 8;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic [7:0][2:0]       wr_count = '0;
  logic [3:0][63:0]      wr_record = '0;
  logic [3:0][7:0]       wr_parity = '0;
  logic [7:0][47:0]      wm_in = '0;
  logic [7:0][5:0]       wm_in_parity = '0;
  logic [7:0]            wm_in_valid = '0;
  logic [7:0][12:0]      bank_free;
  logic [7:0]            head_valid;
  logic [7:0][63:0]      head_record;
  logic [7:0][7:0]       head_parity;
  logic [7:0][1:0]       head_status;
  logic [7:0]            next_valid;
  logic [7:0][63:0]      next_record;
  logic [7:0][7:0]       next_parity;
  logic [7:0][1:0]       next_status;
  logic [7:0]            after_valid;
  logic [7:0][63:0]      after_record;
  logic [7:0][7:0]       after_parity;
  logic [7:0][1:0]       after_status;
  logic [7:0]            pop = '0;
  logic [7:0][47:0]      wm_out;
  logic [7:0][5:0]       wm_out_parity;
  logic [7:0]            empty;
  logic [7:0][12:0]      level;
  logic [7:0][2:0]       vote_mismatch;

  always #5 clk = ~clk;

  bank_array dut (.*);

  function automatic logic [7:0] parity_of(input logic [63:0] value);
    logic [7:0] parity;
    for (int b = 0; b < 8; b++) parity[b] = ^value[8*b +: 8];
    return parity;
  endfunction

  function automatic logic [5:0] mark_parity_of(input logic [47:0] value);
    logic [5:0] parity;
    for (int b = 0; b < 6; b++) parity[b] = ^value[8*b +: 8];
    return parity;
  endfunction

  // reference per core: every record by order number, with the status expected at the head
  logic [63:0]     sent_record [CORES][$];
  logic [1:0]      sent_status [CORES][$];
  int              written [CORES];
  int              popped [CORES];
  int              driven [CORES];
  int              errors;
  int              cycle;

  // watermark source: records written up to the cycle each value was driven
  longint unsigned mark_value [CORES][$];
  int              mark_written [CORES][$];
  int              mark_index [CORES];
  int              consecutive_pops [CORES];
  int              longest_run [CORES];
  int              after_pops;
  int              after_missing;
  int              empty_write_cycle [CORES];
  int              latency_low;
  int              latency_high;
  int              latency_count;
  int              corrected_seen;
  int              uncorrectable_seen;
  int              watermark_checks;
  int              core_switches;
  int              last_core;

  int  write_pct;
  int  pop_pct;
  int  bad_parity_pct;
  int  inject_single_pct;
  int  inject_double_pct;
  int  collide_pct;
  int  collisions;
  int  hold_flip_pct;
  int  hold_flips;
  int  slot_flip_pct;
  int  slot_flips;
  int  slot_recoveries;
  int  head_reread_low;
  int  head_reread_high;
  bit  merge_pops;

  // look into the slices and upset their RAMs
  logic [12:0] probe_read_pointer [CORES];
  logic [12:0] probe_commit_pointer [CORES];
  int          probe_in_flight [CORES];
  int          probe_queued [CORES];
  logic        probe_check_valid [CORES];
  logic        probe_entry_ok [CORES];
  logic        flip_valid [CORES];
  logic [11:0] flip_entry [CORES];
  int          flip_a [CORES];
  int          flip_b [CORES];
  logic        hold_flip_valid [CORES];
  int          hold_flip_copy [CORES];
  int          hold_flip_bit [CORES];

  // an upset output slot, by the order number of its entry
  logic        slot_upset [CORES];
  int          slot_upset_order [CORES];
  int          slot_upset_cycle [CORES];
  logic        slot_upset_head [CORES];

  for (genvar c = 0; c < CORES; c++) begin : gen_probe
    assign probe_read_pointer[c]   = dut.gen_core[c].slice.control.read_pointer;
    assign probe_commit_pointer[c] = dut.gen_core[c].slice.control.commit_pointer;
    assign probe_entry_ok[c]       = dut.stage.entry[c] == 2'(dut.gen_core[c].slice.control.commit_pointer +
                                                              13'(dut.gen_core[c].slice.pending));
    assign probe_queued[c]         = $countones(dut.gen_core[c].slice.control.filled);
    assign probe_check_valid[c]    = dut.gen_core[c].slice.control.check_valid;
    assign probe_in_flight[c]      = $countones(dut.gen_core[c].slice.control.filled) +
                                     int'(dut.gen_core[c].slice.control.fetch_valid) +
                                     int'(dut.gen_core[c].slice.control.decode_valid) +
                                     int'(dut.gen_core[c].slice.control.check_valid);

    // upset one copy of the held syndrome, which the vote must mask
    for (genvar k = 0; k < 3; k++) begin : gen_hold
      always @(negedge clk) begin
        #1;
        if (hold_flip_valid[c] && hold_flip_copy[c] == k)
          dut.gen_core[c].slice.gen_syndrome[k].hold.q[hold_flip_bit[c]] =
            ~dut.gen_core[c].slice.gen_syndrome[k].hold.q[hold_flip_bit[c]];
      end
    end

    // Upset a steering bit of the head or next slot. The merge neither
    // releases nor pops a head that fails this check, so the bank must read
    // it again from its RAM.
    always @(negedge clk) begin
      #1;
      if (!rst && !slot_upset[c] && head_valid[c] && head_status[c] == 2'd0 && $urandom_range(0, 999) < slot_flip_pct)
      begin
        int slot;
        int bit_index;
        slot      = next_valid[c] && next_status[c] == 2'd0 && $urandom_range(0, 1) == 1 ? 1 : 0;
        bit_index = $urandom_range(0, 35);
        if (bit_index < 32) dut.gen_core[c].slice.slot_record[slot][32 + bit_index] ^= 1'b1;
        else                dut.gen_core[c].slice.slot_parity[slot][bit_index - 28] ^= 1'b1;
        slot_upset[c]       = 1'b1;
        slot_upset_order[c] = popped[c] + slot;
        slot_upset_cycle[c] = cycle;
        slot_upset_head[c]  = slot == 0;
        slot_flips++;
      end
    end

    always @(negedge clk) begin
      #2;
      if (merge_pops && pop[c] && head_status[c] != 2'd2 && !merge_pkg::steering_sound(head_record[c], head_parity[c]))
        pop[c] = 1'b0;
    end

    for (genvar s = 0; s < 4; s++) begin : gen_sub_bank
      always @(negedge clk) begin
        #1;
        if (flip_valid[c] && int'(flip_entry[c][1:0]) == s) begin
          dut.gen_core[c].slice.gen_bank[s].ram.memory[flip_entry[c][11:2]][flip_a[c]] ^= 1'b1;
          if (flip_b[c] >= 0) dut.gen_core[c].slice.gen_bank[s].ram.memory[flip_entry[c][11:2]][flip_b[c]] ^= 1'b1;
        end
      end
    end
  end

  // drive the ports on the falling edge, check on the rising edge
  always @(negedge clk) begin
    if (!rst) begin
      int core;
      int count;

      // put random records and parity on the bus, and a count on one core at most
      for (int j = 0; j < 4; j++) begin
        wr_record[j] = {$urandom(), $urandom()};
        wr_parity[j] = 8'($urandom());
      end
      for (int c = 0; c < CORES; c++) begin
        wr_count[c] = '0;
        driven[c]   = 0;
      end

      // pick a core in random order, skipping full banks
      core  = -1;
      count = 0;
      if ($urandom_range(0, 99) < write_pct) begin
        int start;
        start = $urandom_range(0, CORES - 1);
        for (int k = 0; k < CORES && core < 0; k++) begin
          if (bank_free[(start + k) % CORES] != 0) core = (start + k) % CORES;
        end
      end
      if (core >= 0) begin
        count = $urandom_range(1, 4);
        if (count > int'(bank_free[core])) count = int'(bank_free[core]);
        wr_count[core] = 3'(count);
        for (int j = 0; j < 4; j++) begin
          logic [63:0] record;
          record             = {$urandom(), $urandom()};
          record[56]         = 1'b0;
          record[59:57]      = 3'(core);
          wr_record[j]       = record;
          wr_parity[j]       = parity_of(record);
          if (j < count) begin
            // a bad byte parity must come out marked
            if ($urandom_range(0, 999) < bad_parity_pct) begin
              int flipped;
              flipped = $urandom_range(0, 7);
              wr_parity[j][flipped] = ~wr_parity[j][flipped];
              record[56] = 1'b1;
            end
            sent_record[core].push_back(record);
            sent_status[core].push_back(2'd0);
          end
        end
        written[core] += count;
        driven[core]   = count;
        if (core != last_core) core_switches++;
        last_core = core;

        // A higher core given a count in the same cycle must write nothing,
        // so its bank keeps its pointers and the bus records go to the lower core.
        if (core < CORES - 1 && $urandom_range(0, 99) < collide_pct) begin
          int other;
          other = $urandom_range(core + 1, CORES - 1);
          if (bank_free[other] != 0) begin
            wr_count[other] = 3'($urandom_range(1, bank_free[other] < 4 ? int'(bank_free[other]) : 4));
            collisions++;
          end
        end
      end

      for (int c = 0; c < CORES; c++) begin
        wm_in[c]        = wm_in[c] + 48'($urandom_range(1, 3));
        wm_in_parity[c] = mark_parity_of(wm_in[c]);
        wm_in_valid[c]  = $urandom_range(0, 3) != 0;
        if (wm_in_valid[c]) begin
          mark_value[c].push_back(64'(wm_in[c]));
          mark_written[c].push_back(written[c]);
        end
        pop[c] = head_valid[c] && $urandom_range(0, 99) < pop_pct;

        hold_flip_valid[c] = probe_check_valid[c] && $urandom_range(0, 999) < hold_flip_pct;
        hold_flip_copy[c]  = $urandom_range(0, 2);
        hold_flip_bit[c]   = $urandom_range(0, 7);
        if (hold_flip_valid[c]) hold_flips++;

        // upset a stored entry that is not yet read
        flip_valid[c] = 1'b0;
        if (probe_commit_pointer[c] != probe_read_pointer[c]) begin
          int order;
          order         = popped[c] + probe_in_flight[c];
          flip_entry[c] = probe_read_pointer[c][11:0];
          flip_b[c]     = -1;
          if ($urandom_range(0, 999) < inject_single_pct && sent_status[c][order] == 2'd0) begin
            flip_a[c]     = $urandom_range(0, 71);
            flip_valid[c] = 1'b1;
            sent_status[c][order] = 2'd1;
          end else if ($urandom_range(0, 999) < inject_double_pct && sent_status[c][order] == 2'd0) begin
            flip_a[c]     = $urandom_range(0, 71);
            flip_b[c]     = (flip_a[c] + $urandom_range(1, 71)) % 72;
            flip_valid[c] = 1'b1;
            sent_status[c][order] = 2'd2;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int c = 0; c < CORES; c++) begin
        int outstanding;
        outstanding = written[c] - driven[c] - popped[c];

        // time a record written to an empty bank until it shows at the head
        if (driven[c] > 0 && outstanding == 0 && empty_write_cycle[c] < 0) empty_write_cycle[c] = cycle;
        if (head_valid[c] && empty_write_cycle[c] >= 0) begin
          int latency;
          latency = cycle - empty_write_cycle[c];
          if (latency < latency_low)  latency_low  = latency;
          if (latency > latency_high) latency_high = latency;
          latency_count++;
          empty_write_cycle[c] = -1;
        end

        // free count and level follow the writes and pops of earlier cycles
        if (int'(bank_free[c]) != 4096 - outstanding || int'(level[c]) != outstanding) begin
          if (errors < 10) $display("  core %0d: free %0d level %0d, expected %0d outstanding", c, bank_free[c],
                                    level[c], outstanding);
          errors++;
        end
        if (empty[c] != (outstanding == 0)) begin
          if (errors < 10) $display("  core %0d: empty %0d with %0d outstanding", c, empty[c], outstanding);
          errors++;
        end
        // an upset entry must come back as it was written
        if (slot_upset[c] && head_valid[c] && popped[c] == slot_upset_order[c] &&
            head_record[c] == sent_record[c][popped[c]] && head_parity[c] == parity_of(head_record[c])) begin
          slot_upset[c] = 1'b0;
          slot_recoveries++;
          if (slot_upset_head[c]) begin
            if (cycle - slot_upset_cycle[c] < head_reread_low)  head_reread_low  = cycle - slot_upset_cycle[c];
            if (cycle - slot_upset_cycle[c] > head_reread_high) head_reread_high = cycle - slot_upset_cycle[c];
          end
        end
        if (slot_upset[c] && cycle - slot_upset_cycle[c] > 200) begin
          if (errors < 10) $display("  core %0d: upset entry %0d not read again in 200 cycles", c,
                                    slot_upset_order[c]);
          errors++;
          slot_upset[c] = 1'b0;
        end
        if (slot_upset[c] && pop[c] && popped[c] == slot_upset_order[c]) begin
          if (errors < 10) $display("  core %0d: upset head %0d popped", c, popped[c]);
          errors++;
        end
        if (head_valid[c] && !(slot_upset[c] && popped[c] == slot_upset_order[c])) begin
          if (head_status[c] != sent_status[c][popped[c]] ||
              (head_status[c] != 2'd2 && head_record[c] != sent_record[c][popped[c]])) begin
            if (errors < 10) $display("  core %0d: head %016x status %0d, expected %016x status %0d", c,
                                      head_record[c], head_status[c], sent_record[c][popped[c]],
                                      sent_status[c][popped[c]]);
            errors++;
          end
          if (head_status[c] != 2'd2 && head_parity[c] != parity_of(head_record[c])) errors++;
        end
        if (next_valid[c] && next_status[c] != 2'd2 && !(slot_upset[c] && popped[c] + 1 == slot_upset_order[c]) &&
            (next_record[c] != sent_record[c][popped[c] + 1] || next_status[c] != sent_status[c][popped[c] + 1] ||
             next_parity[c] != parity_of(next_record[c]))) begin
          if (errors < 10) $display("  core %0d: next %016x, expected %016x", c, next_record[c],
                                    sent_record[c][popped[c] + 1]);
          errors++;
        end
        if (next_valid[c] && !head_valid[c]) errors++;

        // the entry after next, valid whenever three entries are queued
        if (after_valid[c] != (probe_queued[c] >= 3) || (after_valid[c] && !next_valid[c])) begin
          if (errors < 10) $display("  core %0d: after valid %0d with %0d queued", c, after_valid[c], probe_queued[c]);
          errors++;
        end
        if (after_valid[c] && after_status[c] != 2'd2 &&
            (after_record[c] != sent_record[c][popped[c] + 2] || after_status[c] != sent_status[c][popped[c] + 2] ||
             after_parity[c] != parity_of(after_record[c]))) begin
          if (errors < 10) $display("  core %0d: after %016x, expected %016x", c, after_record[c],
                                    sent_record[c][popped[c] + 2]);
          errors++;
        end
        if (!probe_entry_ok[c]) begin
          if (errors < 10) $display("  core %0d: write control disagrees with the slice's write pointer", c);
          errors++;
        end
        if (vote_mismatch[c] != 3'b000) begin
          if (errors < 10) $display("  core %0d: vote mismatch %b", c, vote_mismatch[c]);
          errors++;
        end

        // the watermark never runs ahead of the records at the read side
        while (mark_index[c] < mark_value[c].size() && longint'(wm_out[c]) > mark_value[c][mark_index[c]])
          mark_index[c]++;
        if (mark_index[c] < mark_value[c].size() && longint'(wm_out[c]) == mark_value[c][mark_index[c]] &&
            !head_valid[c]) begin
          watermark_checks++;
          if (popped[c] < mark_written[c][mark_index[c]]) begin
            if (errors < 10) $display("  core %0d: watermark %012x shown with %0d records unread", c, wm_out[c],
                                      mark_written[c][mark_index[c]] - popped[c]);
            errors++;
          end
        end
        if (wm_out_parity[c] != mark_parity_of(wm_out[c])) errors++;

        if (pop[c]) begin
          // a run of pops must find the entry after next ready while the RAM still holds entries
          if (after_valid[c]) after_pops++;
          else if (int'(level[c]) > 5 && consecutive_pops[c] > 0) after_missing++;
          if (head_status[c] == 2'd1) corrected_seen++;
          if (head_status[c] == 2'd2) uncorrectable_seen++;
          popped[c]++;
          consecutive_pops[c]++;
          if (consecutive_pops[c] > longest_run[c]) longest_run[c] = consecutive_pops[c];
        end else begin
          consecutive_pops[c] = 0;
        end
      end
    end
  end

  int passed;
  int failed;

  function automatic int total(input int counts [CORES]);
    int sum;
    sum = 0;
    for (int c = 0; c < CORES; c++) sum += counts[c];
    return sum;
  endfunction

  task automatic run(input string name, input int cycles, input int write_percent, input int pop_percent,
                     input int single_permille, input int double_permille, input int parity_permille,
                     input int collide_percent);
    int start_errors;
    write_pct          = write_percent;
    pop_pct            = pop_percent;
    inject_single_pct  = single_permille;
    inject_double_pct  = double_permille;
    collide_pct        = collide_percent;
    bad_parity_pct     = parity_permille;
    start_errors       = errors;
    corrected_seen     = 0;
    uncorrectable_seen = 0;
    core_switches      = 0;
    for (int c = 0; c < CORES; c++) longest_run[c] = 0;
    after_pops    = 0;
    after_missing = 0;
    $display("  running %s for %0d cycles", name, cycles);
    repeat (cycles) @(posedge clk);
    $display("  %s: %0d written, %0d popped, %0d writer changes, %0d corrected, %0d uncorrectable",
             name, total(written), total(popped), core_switches, corrected_seen, uncorrectable_seen);
    if (errors == start_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
    end
  endtask

  // count a check made between runs
  task automatic verdict(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    int seed;
    bit ok;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("bank array testbench, seed %0d", seed);
    passed    = 0;
    failed    = 0;
    last_core = -1;
    for (int c = 0; c < CORES; c++) flip_valid[c] = 1'b0;
    for (int c = 0; c < CORES; c++) hold_flip_valid[c] = 1'b0;
    for (int c = 0; c < CORES; c++) slot_upset[c] = 1'b0;
    for (int c = 0; c < CORES; c++) empty_write_cycle[c] = -1;
    latency_low      = 1000;
    latency_high     = 0;
    head_reread_low  = 1000;
    head_reread_high = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Two cores at once break the interface rule, so the array's assertion
    // fires on every such cycle. This run checks what the hardware keeps.
    if ($test$plusargs("collide")) begin
      run("two cores at once, lowest core kept", 8000, 80, 40, 0, 0, 0, 30);
      verdict("collisions driven", collisions > 100);
      $display("  %0d cycles with two writing cores", collisions);
      run("drain", 6000, 0, 100, 0, 0, 0, 0);
      verdict("every bank empty after drain", empty == 8'hff);
    end else begin
      run("sparse writes, watermark at an empty bank", 6000, 8, 100, 0, 0, 0, 0);
      $display("  write to head of an empty bank: %0d to %0d cycles over %0d writes", latency_low, latency_high,
               latency_count);
      verdict("write to head of an empty bank in 8 cycles", latency_count > 100 && latency_low == 8 &&
              latency_high == 8);
      run("random writes and pops", 8000, 80, 30, 0, 0, 0, 0);

      // fill every bank, one core per cycle
      run("fill to full", 18000, 100, 0, 0, 0, 0, 0);
      ok = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        if (bank_free[c] != 0) begin
          $display("  core %0d did not fill: %0d free", c, bank_free[c]);
          ok = 1'b0;
        end
      end
      verdict("every bank full", ok);

      run("drain with consecutive pops", 1500, 0, 100, 0, 0, 0, 0);
      ok = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        if (longest_run[c] < 1000) begin
          $display("  core %0d: pops not sustained on consecutive cycles (longest run %0d)", c, longest_run[c]);
          ok = 1'b0;
        end
      end
      verdict("head and next pops on consecutive cycles", ok);
      $display("  %0d pops with the entry after next valid, %0d in a run without it", after_pops, after_missing);
      verdict("entry after next ready through a run of pops", after_pops > 8000 && after_missing == 0);

      run("single-bit upsets", 8000, 80, 40, 30, 0, 0, 0);
      verdict("single-bit upsets seen at the head", corrected_seen > 0);
      run("double-bit upsets", 8000, 80, 40, 0, 20, 0, 0);
      verdict("double-bit upsets seen at the head", uncorrectable_seen > 0);
      run("parity failure marks", 4000, 80, 40, 0, 0, 20, 0);
      hold_flip_pct = 50;
      run("upsets in one copy of the held syndrome", 8000, 80, 40, 0, 0, 0, 0);
      hold_flip_pct = 0;
      $display("  %0d held syndrome upsets", hold_flips);
      verdict("held syndrome upsets masked", hold_flips > 100);
      merge_pops    = 1'b1;
      slot_flip_pct = 20;
      run("upsets of the head and next slots", 12000, 60, 40, 0, 0, 0, 0);
      slot_flip_pct = 0;
      run("settle after slot upsets", 200, 0, 0, 0, 0, 0, 0);
      merge_pops    = 1'b0;
      $display("  %0d slot upsets, %0d read again from the RAM, a head upset good again after %0d to %0d cycles",
               slot_flips, slot_recoveries, head_reread_low, head_reread_high);
      verdict("slot upsets read again", slot_flips > 100 && slot_recoveries == slot_flips);
      run("mixed, bursty", 12000, 50, 25, 10, 5, 5, 0);
      run("drain", 6000, 0, 100, 0, 0, 0, 0);
      verdict("every bank empty after drain", empty == 8'hff);
      $display("  watermark checked at an empty read side in %0d cycles", watermark_checks);
      verdict("watermark checked", watermark_checks > 1000);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "bank array testbench failed");
    $finish;
  end

endmodule
