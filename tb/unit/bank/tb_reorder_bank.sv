// Reorder bank unit testbench
`timescale 1ns / 1ps

module tb_reorder_bank;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [2:0]       wr_count = '0;
  logic [3:0][63:0] wr_record = '0;
  logic [3:0][7:0]  wr_parity = '0;
  logic [47:0]      wm_in = '0;
  logic [5:0]       wm_in_parity = '0;
  logic             wm_in_valid = 1'b0;
  logic [12:0]      bank_free;
  logic             head_valid;
  logic [63:0]      head_record;
  logic [7:0]       head_parity;
  logic [1:0]       head_status;
  logic             next_valid;
  logic [63:0]      next_record;
  logic [7:0]       next_parity;
  logic [1:0]       next_status;
  logic             pop = 1'b0;
  logic [47:0]      wm_out;
  logic [5:0]       wm_out_parity;
  logic             empty;
  logic [12:0]      level;
  logic [2:0]       vote_mismatch;

  always #5 clk = ~clk;

  reorder_bank dut (.*);

  function automatic logic [7:0] parity_of(input logic [63:0] value);
    logic [7:0] parity;
    for (int b = 0; b < 8; b++) parity[b] = ^value[8*b +: 8];
    return parity;
  endfunction

  // reference: every record by order number, with the status expected at the head
  logic [63:0] sent_record [$];
  logic [1:0]  sent_status [$];
  int          written;
  int          popped;
  int          errors;
  int          cycle;

  // watermark source: records written up to the cycle each value was driven
  longint unsigned mark_value [$];
  int              mark_written [$];
  int              mark_index;
  int              corrected_seen;
  int              uncorrectable_seen;
  int              consecutive_pops;
  int              longest_run;
  int              watermark_checks;

  int  write_pct;
  int  pop_pct;
  int  bad_parity_pct;
  int  inject_single_pct;
  int  inject_double_pct;

  task automatic flip(input int entry, input int bit_a, input int bit_b);
    int row;
    row = entry >> 3;
    case (entry & 7)
      0: begin dut.gen_bank[0].ram.memory[row][bit_a] ^= 1'b1; if (bit_b >= 0) dut.gen_bank[0].ram.memory[row][bit_b] ^= 1'b1; end
      1: begin dut.gen_bank[1].ram.memory[row][bit_a] ^= 1'b1; if (bit_b >= 0) dut.gen_bank[1].ram.memory[row][bit_b] ^= 1'b1; end
      2: begin dut.gen_bank[2].ram.memory[row][bit_a] ^= 1'b1; if (bit_b >= 0) dut.gen_bank[2].ram.memory[row][bit_b] ^= 1'b1; end
      3: begin dut.gen_bank[3].ram.memory[row][bit_a] ^= 1'b1; if (bit_b >= 0) dut.gen_bank[3].ram.memory[row][bit_b] ^= 1'b1; end
      4: begin dut.gen_bank[4].ram.memory[row][bit_a] ^= 1'b1; if (bit_b >= 0) dut.gen_bank[4].ram.memory[row][bit_b] ^= 1'b1; end
      5: begin dut.gen_bank[5].ram.memory[row][bit_a] ^= 1'b1; if (bit_b >= 0) dut.gen_bank[5].ram.memory[row][bit_b] ^= 1'b1; end
      6: begin dut.gen_bank[6].ram.memory[row][bit_a] ^= 1'b1; if (bit_b >= 0) dut.gen_bank[6].ram.memory[row][bit_b] ^= 1'b1; end
      default: begin dut.gen_bank[7].ram.memory[row][bit_a] ^= 1'b1; if (bit_b >= 0) dut.gen_bank[7].ram.memory[row][bit_b] ^= 1'b1; end
    endcase
  endtask

  // drive the ports on the falling edge, check on the rising edge
  always @(negedge clk) begin
    if (!rst) begin
      int count;
      count = 0;
      if ($urandom_range(0, 99) < write_pct) count = $urandom_range(1, 4);
      if (count > int'(bank_free)) count = int'(bank_free);
      wr_count = 3'(count);
      for (int j = 0; j < 4; j++) begin
        logic [63:0] record;
        record       = {$urandom(), $urandom()};
        record[56]   = 1'b0;
        wr_record[j] = record;
        wr_parity[j] = parity_of(record);
        if (j < count) begin
          // a bad byte parity must come out marked
          if ($urandom_range(0, 999) < bad_parity_pct) begin
            int flipped;
            flipped = $urandom_range(0, 7);
            wr_parity[j][flipped] = ~wr_parity[j][flipped];
            record[56] = 1'b1;
          end
          sent_record.push_back(record);
          sent_status.push_back(2'd0);
        end
      end
      written += count;
      wm_in        = wm_in + 48'($urandom_range(1, 3));
      wm_in_parity = {^wm_in[47:40], ^wm_in[39:32], ^wm_in[31:24], ^wm_in[23:16], ^wm_in[15:8], ^wm_in[7:0]};
      wm_in_valid  = $urandom_range(0, 3) != 0;
      if (wm_in_valid) begin
        mark_value.push_back(wm_in);
        mark_written.push_back(written);
      end
      pop = head_valid && $urandom_range(0, 99) < pop_pct;

      // upset a stored entry that is not yet read
      if (dut.control.commit_pointer != dut.control.read_pointer) begin
        int entry, order;
        entry    = int'(dut.control.read_pointer);
        order = popped + int'(dut.control.queued) + int'(dut.control.fetch_valid) + int'(dut.control.decode_valid);
        if ($urandom_range(0, 999) < inject_single_pct && sent_status[order] == 2'd0) begin
          flip(entry, $urandom_range(0, 71), -1);
          sent_status[order] = 2'd1;
        end else if ($urandom_range(0, 999) < inject_double_pct && sent_status[order] == 2'd0) begin
          int a, b;
          a = $urandom_range(0, 71);
          b = (a + $urandom_range(1, 71)) % 72;
          flip(entry, a, b);
          sent_status[order] = 2'd2;
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // free count and level follow the writes and pops of earlier cycles
      if (int'(bank_free) != 4096 - (written - int'(wr_count) - popped)) begin
        if (errors < 10) $display("  free %0d, expected %0d", bank_free, 4096 - (written - int'(wr_count) - popped));
        errors++;
      end
      if (empty != (written - int'(wr_count) == popped)) begin
        if (errors < 10) $display("  empty %0d with %0d outstanding", empty, written - int'(wr_count) - popped);
        errors++;
      end
      if (head_valid) begin
        if (head_status != sent_status[popped] ||
            (head_status != 2'd2 && head_record != sent_record[popped])) begin
          if (errors < 10) $display("  head %016x status %0d, expected %016x status %0d", head_record, head_status,
                                    sent_record[popped], sent_status[popped]);
          errors++;
        end
        if (head_status != 2'd2 && head_parity != parity_of(head_record)) errors++;
      end
      if (next_valid && next_status != 2'd2 &&
          (next_record != sent_record[popped + 1] || next_status != sent_status[popped + 1])) begin
        if (errors < 10) $display("  next %016x, expected %016x", next_record, sent_record[popped + 1]);
        errors++;
      end
      if (next_valid && !head_valid) errors++;

      // the watermark never runs ahead of the records at the read side
      while (mark_index < mark_value.size() && longint'(wm_out) > mark_value[mark_index]) mark_index++;
      if (mark_index < mark_value.size() && longint'(wm_out) == mark_value[mark_index] && !head_valid)
        watermark_checks++;
      if (mark_index < mark_value.size() && longint'(wm_out) == mark_value[mark_index] && !head_valid &&
          popped < mark_written[mark_index]) begin
        if (errors < 10) $display("  watermark %012x shown with %0d records unread", wm_out,
                                  mark_written[mark_index] - popped);
        errors++;
      end
      if (wm_out_parity != {^wm_out[47:40], ^wm_out[39:32], ^wm_out[31:24], ^wm_out[23:16], ^wm_out[15:8], ^wm_out[7:0]})
        errors++;

      if (pop) begin
        if (head_status == 2'd1) corrected_seen++;
        if (head_status == 2'd2) uncorrectable_seen++;
        popped++;
        consecutive_pops++;
        if (consecutive_pops > longest_run) longest_run = consecutive_pops;
      end else begin
        consecutive_pops = 0;
      end
    end
  end

  int passed;
  int failed;

  task automatic run(input string name, input int cycles, input int write_percent, input int pop_percent,
                     input int single_permille, input int double_permille, input int parity_permille);
    int start_errors;
    write_pct         = write_percent;
    pop_pct           = pop_percent;
    inject_single_pct = single_permille;
    inject_double_pct = double_permille;
    bad_parity_pct    = parity_permille;
    start_errors      = errors;
    corrected_seen     = 0;
    uncorrectable_seen = 0;
    longest_run        = 0;
    repeat (cycles) @(posedge clk);
    $display("  %s: %0d written, %0d popped, %0d corrected, %0d uncorrectable, longest pop run %0d",
             name, written, popped, corrected_seen, uncorrectable_seen, longest_run);
    if (errors == start_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("reorder bank testbench, seed %0d", seed);
    passed = 0;
    failed = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    run("sparse writes, watermark at an empty bank", 4000, 8, 100, 0, 0, 0);
    run("random writes and pops", 4000, 50, 60, 0, 0, 0);
    run("fill to full", 3000, 100, 0, 0, 0, 0);
    if (bank_free != 0) begin
      $display("  bank did not fill: %0d free", bank_free);
      errors++;
    end
    run("drain with consecutive pops", 1500, 0, 100, 0, 0, 0);
    if (longest_run < 1000) begin
      $display("  pops were not sustained on consecutive cycles");
      errors++;
      failed++;
    end
    run("single-bit upsets", 6000, 45, 50, 30, 0, 0);
    run("double-bit upsets", 6000, 45, 50, 0, 20, 0);
    run("parity failure marks", 3000, 45, 50, 0, 0, 20);
    run("mixed, bursty", 8000, 30, 30, 10, 5, 5);
    run("drain", 5000, 0, 100, 0, 0, 0);
    if (!empty) begin
      $display("  bank not empty after drain");
      failed++;
    end

    $display("  watermark checked at an empty read side in %0d cycles", watermark_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reorder bank testbench failed");
    $finish;
  end

endmodule
