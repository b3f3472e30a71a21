// Merge release rate testbench

module tb_merge_rate;
  import eltanin_pkg::*;

  localparam int CORES      = 8;
  localparam int BANK_DELAY = 5;
  localparam int RECORDS    = 480;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [7:0]       head_valid;
  logic [7:0][63:0] head_record;
  logic [7:0][7:0]  head_parity;
  logic [7:0][1:0]  head_status;
  logic [7:0]       next_valid;
  logic [7:0][63:0] next_record;
  logic [7:0][7:0]  next_parity;
  logic [7:0][1:0]  next_status;
  logic [7:0]       after_valid;
  logic [7:0][63:0] after_record;
  logic [7:0][7:0]  after_parity;
  logic [7:0][1:0]  after_status;
  logic [7:0]       pop;
  logic [7:0][47:0] wm_out;
  logic [7:0][5:0]  wm_out_parity;
  logic [7:0]       empty;
  logic             out_valid;
  logic [63:0]      out_record;
  logic [7:0]       out_parity;
  logic             capture_start = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [50:0]      release_key;
  logic [7:0][1:0]  stream_state;
  logic [7:0][15:0] discard_count;
  logic [15:0]      reload_count;
  logic [15:0]      vote_mismatch_count;
  logic [15:0]      epoch_count;
  logic             idle;
  /* verilator lint_on UNUSEDSIGNAL */

  timestamp_merge dut (
    .clk                 (clk),
    .rst                 (rst),
    .head_valid          (head_valid),
    .head_record         (head_record),
    .head_parity         (head_parity),
    .head_status         (head_status),
    .next_valid          (next_valid),
    .next_record         (next_record),
    .next_parity         (next_parity),
    .next_status         (next_status),
    .after_valid         (after_valid),
    .after_record        (after_record),
    .after_parity        (after_parity),
    .after_status        (after_status),
    .pop                 (pop),
    .wm_out              (wm_out),
    .wm_out_parity       (wm_out_parity),
    .empty               (empty),
    .out_valid           (out_valid),
    .out_record          (out_record),
    .out_parity          (out_parity),
    .out_ready           (1'b1),
    .core_enable         (8'hff),
    .join_timeout        (16'd1500),
    .stall_limit         (16'hffff),
    .capture_start       (capture_start),
    .clock_loss          (1'b0),
    .release_key         (release_key),
    .stream_state        (stream_state),
    .discard_count       (discard_count),
    .reload_count        (reload_count),
    .vote_mismatch_count (vote_mismatch_count),
    .epoch_count         (epoch_count),
    .idle                (idle)
  );

  // Banks: entries become visible BANK_DELAY cycles after they are written

  logic [63:0] bank [CORES][$];
  int          written [CORES][$];
  logic [47:0] watermark [CORES];
  int          cycle = 0;
  bit          hold = 1'b0;

  // Released records, in order
  logic [63:0] released [$];
  int          released_at [$];
  int          errors = 0;

  function automatic int visible(int core);
    int count = 0;
    if (hold) return 0;
    while (count < bank[core].size() && written[core][count] + BANK_DELAY <= cycle) count++;
    return count;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      head_valid  <= '0;
      next_valid  <= '0;
      after_valid <= '0;
      empty       <= '1;
    end else begin
      cycle++;
      for (int c = 0; c < CORES; c++)
        if (pop[c]) begin
          if (!head_valid[c]) begin
            $display("  error: cycle %0d: pop of bank %0d without a head", cycle, c);
            errors++;
          end else begin
            void'(bank[c].pop_front());
            void'(written[c].pop_front());
          end
        end
      if (out_valid) begin
        released.push_back(out_record);
        released_at.push_back(cycle);
      end
      for (int c = 0; c < CORES; c++) begin
        int count;
        count = visible(c);
        head_valid[c]    <= count >= 1;
        next_valid[c]    <= count >= 2;
        after_valid[c]   <= count >= 3;
        head_record[c]   <= count >= 1 ? bank[c][0] : '0;
        next_record[c]   <= count >= 2 ? bank[c][1] : '0;
        after_record[c]  <= count >= 3 ? bank[c][2] : '0;
        head_parity[c]   <= count >= 1 ? byte_parity64(bank[c][0]) : '0;
        next_parity[c]   <= count >= 2 ? byte_parity64(bank[c][1]) : '0;
        after_parity[c]  <= count >= 3 ? byte_parity64(bank[c][2]) : '0;
        head_status[c]   <= ECC_OK;
        next_status[c]   <= ECC_OK;
        after_status[c]  <= ECC_OK;
        empty[c]         <= bank[c].size() == 0;
        wm_out[c]        <= watermark[c];
        wm_out_parity[c] <= byte_parity48(watermark[c]);
      end
    end
  end

  function automatic logic [63:0] record(logic [3:0] kind, int core, logic [47:0] ts, logic [31:0] payload);
    return {kind, 3'(core), 1'b0, ts[23:0], payload};
  endfunction

  function automatic void write(int core, logic [63:0] word);
    bank[core].push_back(word);
    written[core].push_back(cycle);
  endfunction

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait until the banks are empty and the merge holds nothing
  task automatic drain(string what);
    int waited = 0;
    int quiet = 0;
    while (quiet < 8) begin
      bit busy = !idle || out_valid;
      for (int c = 0; c < CORES; c++) if (bank[c].size() != 0) busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
      if (waited++ > 20000) begin
        $display("  error: %s: not drained after 20000 cycles", what);
        errors++;
        return;
      end
      tick();
    end
  endtask

  // Stream of a pattern's record n
  function automatic int stream_of(string pattern, int n, int seed);
    case (pattern)
      "one_stream":     return 3;
      "two_alternate":  return n % 2;
      "eight_rotate":   return n % CORES;
      "runs_of_four":   return (n / 4) % CORES;
      "runs_of_twelve": return (n / 12 * 5) % CORES;
      default:          return int'({seed[7:0], 24'(n)} * 32'h9e37_79b1 >> 29);
    endcase
  endfunction

  // Release one pattern from a full backlog and measure its rate
  real         required_scale = 1.0;
  logic [47:0] next_base = 48'h0000_4000_0100;
  int          passed = 0;
  int  failed = 0;

  task automatic measure(string pattern, real required, int seed = 0);
    logic [47:0] base;
    int          errors_before;
    int          first;
    int          last;
    int          count;
    int          previous;
    int          longest;
    real         rate;

    errors_before = errors;
    base = next_base;
    next_base += 48'(RECORDS) + 48'd256;

    // Write the backlog behind held bank outputs
    hold = 1'b1;
    for (int n = 0; n < RECORDS; n++) begin
      int core;
      core = stream_of(pattern, n, seed);
      write(core, record(KIND_ADDRESS, core, base + 48'd16 + 48'(n), 32'(n)));
    end
    tick(BANK_DELAY + 8);
    if (released.size() != 0) begin
      $display("  error: %s: %0d records left before the banks showed them", pattern, released.size());
      errors++;
    end

    // Free the backlog
    for (int c = 0; c < CORES; c++) watermark[c] = base + 48'd16 + 48'(RECORDS) + 48'd64;
    tick(BANK_DELAY);
    hold = 1'b0;
    drain(pattern);

    // Every record in key order, the rate taken from first to last
    first = -1;
    last = -1;
    count = 0;
    previous = -1;
    longest = 0;
    foreach (released[n])
      if (released[n][63:60] == KIND_ADDRESS) begin
        if (int'(released[n][31:0]) != count) begin
          $display("  error: %s: record %0d released as number %0d", pattern, released[n][31:0], count);
          errors++;
        end
        if (first < 0) first = released_at[n];
        if (previous >= 0 && released_at[n] - previous - 1 > longest) longest = released_at[n] - previous - 1;
        previous = released_at[n];
        last = released_at[n];
        count++;
      end
    if (count != RECORDS) begin
      $display("  error: %s: %0d of %0d records released", pattern, count, RECORDS);
      errors++;
    end
    rate = count > 1 ? real'(count) / real'(last - first + 1) : 0.0;
    $display("  %s: %0d records in %0d cycles, %.3f a cycle (at least %.3f required), longest pause %0d cycles",
             pattern, count, last - first + 1, rate, required * required_scale, longest);
    if (rate < required * required_scale) begin
      $display("  error: %s: release rate %.3f below %.3f", pattern, rate, required * required_scale);
      errors++;
    end
    released.delete();
    released_at.delete();
    if (errors == errors_before) passed++;
    else failed++;
  endtask

  initial begin
    if ($value$plusargs("required_scale=%f", required_scale))
      $display("merge rate: required rates scaled by %.3f", required_scale);
    for (int c = 0; c < CORES; c++) watermark[c] = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    tick(2);

    // Join every stream with a TIMEBASE and a SYNC
    capture_start = 1'b1;
    tick();
    capture_start = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      write(c, record(KIND_TIMEBASE, c, 48'h0000_4000_0000, 32'h0000_0040));
      write(c, record(KIND_SYNC, c, 48'h0000_4000_0000, 32'(c)));
      watermark[c] = 48'h0000_4000_0008;
    end
    drain("join");
    $display("merge rate: %0d records joined the streams", released.size());
    released.delete();
    released_at.delete();

    // One record a cycle from one stream, and the port's record rate
    // (62.5 of 75 M records/s) with every record from another stream
    measure("one_stream", 0.99);
    measure("two_alternate", 0.84);
    measure("eight_rotate", 0.84);
    measure("runs_of_four", 0.84);
    measure("runs_of_twelve", 0.84);
    for (int seed = 1; seed <= 3; seed++) measure($sformatf("random_%0d", seed), 0.84, seed);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
