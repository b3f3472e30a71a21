// Record FIFO unit testbench
`timescale 1ns / 1ps

module tb_record_fifo;
  import eltanin_pkg::*;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst = 1'b1;
  logic        rd_rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [63:0] in_record = '0;
  logic [7:0]  in_parity = '0;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_record;
  logic [7:0]  out_parity;
  logic        out_ready = 1'b0;
  logic        corrected;
  logic        uncorrectable;
  logic        vote_mismatch;

  // decode_clk and sdram_clk, a little apart from their nominal periods
  always #6.6 wr_clk = ~wr_clk;
  always #5.1 rd_clk = ~rd_clk;

  record_fifo dut (.*);

  logic [63:0] sent [$];
  bit          sent_bad [$];
  int          received;
  int          errors;
  int          corrected_seen;
  int          marked_seen;
  int          busy_cycles;
  int          stalled_cycles;
  int          write_pct;
  int          ready_pct;
  int          flip_pct;
  int          flips_expected;
  int          check_flip_pct;
  bit          check_flipped;
  bit          marked [int];
  int          bad_pct;
  int          bad_sent;
  int          output_flip_pct;
  int          output_flips;
  int          plant;

  // offer records on the write side
  always @(negedge wr_clk) begin
    if (!wr_rst) begin
      if (!in_valid || in_ready) begin
        in_valid  = $urandom_range(0, 99) < write_pct;
        in_record = {$urandom(), $urandom()};
        in_record[56] = 1'b0;
        in_parity = byte_parity64(in_record);
        if ($urandom_range(0, 999) < bad_pct) in_parity[$urandom_range(0, 7)] ^= 1'b1;
      end
    end
  end

  always @(posedge wr_clk) begin
    if (!wr_rst && in_valid && in_ready) begin
      sent.push_back(in_record);
      sent_bad.push_back(in_parity != byte_parity64(in_record));
    end
  end

  // take records on the read side, and upset a word on its way to the queue now and then
  always @(negedge rd_clk) begin
    if (!rd_rst) begin
      out_ready = $urandom_range(0, 99) < ready_pct;
      if (dut.read.raw && $urandom_range(0, 999) < flip_pct) begin
        int bit_index;
        bit_index = $urandom_range(0, 71);
        dut.raw_word[bit_index] = ~dut.raw_word[bit_index];
        flips_expected++;
      end

      // an upset in the syndrome register must mark its record
      if (dut.read.checked && !check_flipped && $urandom_range(0, 999) < check_flip_pct) begin
        int bit_index;
        bit_index = $urandom_range(0, 80);
        if (bit_index < 64)      dut.check_data[bit_index] = ~dut.check_data[bit_index];
        else if (bit_index < 72) dut.check_syndrome[bit_index-64] = ~dut.check_syndrome[bit_index-64];
        else if (bit_index < 80) dut.check_parity[bit_index-72] = ~dut.check_parity[bit_index-72];
        else                     dut.check_overall = ~dut.check_overall;
        marked[received + int'(dut.read.full)] = 1'b1;
        check_flipped = 1'b1;
      end

      // an upset in the output register must fail the record's parity
      // Planted fault 1 inverts the parity bit of the byte as well.
      if (dut.read.full && !marked.exists(received) && $urandom_range(0, 999) < output_flip_pct) begin
        int bit_index;
        bit_index = $urandom_range(0, 71);
        if (bit_index < 64) begin
          dut.record_q[bit_index] = ~dut.record_q[bit_index];
          if (plant == 1) dut.parity_q[bit_index / 8] = ~dut.parity_q[bit_index / 8];
        end else begin
          dut.parity_q[bit_index - 64] = ~dut.parity_q[bit_index - 64];
        end
        marked[received] = 1'b1;
        output_flips++;
      end
    end
  end

  always @(posedge rd_clk) begin
    if (dut.read.checked && dut.output_open) check_flipped <= 1'b0;
    if (!rd_rst) begin
      if (out_valid && out_ready) begin
        if (sent.size() == 0) begin
          if (errors < 10) $display("  record %016x with nothing sent", out_record);
          errors++;
        end else begin
          logic [63:0] expected;
          logic [63:0] seen;
          expected = sent.pop_front();
          if (sent_bad.pop_front()) begin
            expected[56] = 1'b1;
            bad_sent++;
          end

          // the capture unit marks a record whose parity fails
          seen = out_record;
          if (out_parity != byte_parity64(out_record)) begin
            seen[56] = 1'b1;
            if (!marked.exists(received)) begin
              if (errors < 10) $display("  record %0d: %016x, parity %02x fails", received, out_record, out_parity);
              errors++;
            end
          end

          // a marked record only has to carry its mark
          if (marked.exists(received)) expected = seen[56] ? seen : expected | 64'h0100_0000_0000_0000;
          if (seen != expected) begin
            if (errors < 10) $display("  record %0d: %016x, expected %016x", received, seen, expected);
            errors++;
          end
        end
        received++;
      end
      if (corrected) corrected_seen++;
      if (uncorrectable) marked_seen++;
      if (out_ready && sent.size() > 8) begin
        busy_cycles++;
        if (!out_valid) stalled_cycles++;
      end
      if (vote_mismatch) begin
        if (errors < 10) $display("  vote mismatch");
        errors++;
      end
    end
  end

  int passed;
  int failed;

  task automatic run(input string name, input int cycles, input int write_percent, input int ready_percent,
                     input int flip_permille);
    int start_errors;
    write_pct      = write_percent;
    ready_pct      = ready_percent;
    flip_pct       = flip_permille;
    start_errors   = errors;
    busy_cycles    = 0;
    stalled_cycles = 0;
    corrected_seen = 0;
    marked_seen    = 0;
    flips_expected = 0;
    $display("  running %s for %0d read cycles", name, cycles);
    repeat (cycles) @(posedge rd_clk);
    $display("  %s: %0d records received, %0d corrected", name, received, corrected_seen);
    if (errors == start_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
    end
  endtask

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
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    void'($urandom(seed));
    $display("record FIFO testbench, seed %0d", seed);
    if (plant == 1) $display("planted fault 1: an upset of the output register inverts its parity bit as well");
    passed = 0;
    failed = 0;
    repeat (4) @(posedge wr_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;

    run("random traffic", 20000, 60, 70, 0);

    // a full write side and an always ready read side move a record every read cycle
    write_pct = 100;
    ready_pct = 0;
    repeat (2000) @(posedge rd_clk);
    run("back to back", 300, 100, 100, 0);
    $display("  %0d read cycles with more than 8 records held, %0d of them without a record", busy_cycles,
             stalled_cycles);
    verdict("one record per read cycle", busy_cycles > 250 && stalled_cycles == 0);

    run("single-bit upsets on the way to the read-ahead queue", 20000, 60, 50, 20);

    // let the last upset words leave before counting
    flip_pct = 0;
    repeat (64) @(posedge rd_clk);
    $display("  %0d upsets, %0d corrected, %0d marked", flips_expected, corrected_seen, marked_seen);
    verdict("upsets corrected", corrected_seen > 0 && corrected_seen == flips_expected && marked_seen == 0);

    check_flip_pct = 20;
    run("single-bit upsets in the syndrome register", 20000, 60, 50, 0);
    check_flip_pct = 0;
    repeat (64) @(posedge rd_clk);
    $display("  %0d records marked, %0d expected", marked_seen, marked.num());
    verdict("upsets marked", marked_seen > 0 && marked_seen == marked.num());
    bad_pct  = 20;
    bad_sent = 0;
    run("parity failures at the input", 20000, 60, 50, 0);
    bad_pct = 0;
    repeat (64) @(posedge rd_clk);
    $display("  %0d records with a failing parity received marked", bad_sent);
    verdict("input parity failures marked", bad_sent > 0);

    output_flip_pct = 20;
    output_flips    = 0;
    run("single-bit upsets in the output register", 20000, 60, 50, 0);
    output_flip_pct = 0;
    repeat (64) @(posedge rd_clk);
    $display("  %0d output register upsets, each with a failing parity or a mark", output_flips);
    verdict("output register upsets marked", output_flips > 0);

    run("drain", 4000, 0, 100, 0);
    verdict("every record received", sent.size() == 0 && !out_valid);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "record FIFO testbench failed");
    $finish;
  end

endmodule
