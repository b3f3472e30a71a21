// Upset injection around the top-level testbench
`timescale 1ns / 1ps
module tb_inject;

  tb_top bench ();

  import "DPI-C" context function int inject_fork(input string run_dir, input int job, input int parallel,
                                                  input int limit_seconds);
  import "DPI-C" context function int inject_wait();

  // one line a job: kind target tick clock edge word bit
  string  job_kind [$];
  int     job_target [$];
  longint job_tick [$];
  int     job_clock [$];
  bit     job_fall [$];
  longint job_word [$];
  int     job_bit [$];

  function automatic bit read_jobs(input string path);
    int    handle;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    while ($fgets(line, handle) != 0) begin
      string  kind;
      string  edge_name;
      int     target;
      longint tick;
      int     clock;
      longint word;
      int     bit_index;
      if (line.len() <= 1 || line[0] == "#") continue;
      if ($sscanf(line, "%s %d %d %d %s %d %d", kind, target, tick, clock, edge_name, word, bit_index) != 7) begin
        $display("ERROR: cannot parse job line '%s'", line);
        $fclose(handle);
        return 1'b0;
      end
      job_kind.push_back(kind);
      job_target.push_back(target);
      job_tick.push_back(tick);
      job_clock.push_back(clock);
      job_fall.push_back(edge_name == "fall");
      job_word.push_back(word);
      job_bit.push_back(bit_index);
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // the active edge of one of the netlist's flip-flop clocks
  task automatic wait_edge(input int clock, input bit fall);
    logic previous;
    forever begin
      previous = bench.dut.inject_clock[clock];
      @(bench.dut.inject_clock);
      if (!fall && !previous && bench.dut.inject_clock[clock] === 1'b1) break;
      if (fall && previous && bench.dut.inject_clock[clock] === 1'b0) break;
    end
  endtask

  task automatic inject(input int job);
    case (job_kind[job])
      "none": $display("inject: job %0d, clean run", job);
      "ff": begin
        // select the flip-flop for exactly one of its active edges
        wait_edge(job_clock[job], job_fall[job]);
        #0.1;
        bench.dut.inject_ff = 17'(job_target[job]);
        wait_edge(job_clock[job], job_fall[job]);
        #0.1;
        bench.dut.inject_ff = '0;
        $display("%0d ns: inject: job %0d, flip-flop %0d inverted at trace tick %0d", longint'($realtime), job,
                 job_target[job], bench.trace_tick);
      end
      "ram": begin
        bench.dut.inject_ram = 16'(job_target[job]);
        bench.dut.inject_bit = 15'(job_word[job] * 32 + job_bit[job]);
        #0.1;
        bench.dut.inject_strobe = 1'b1;
        #0.1;
        bench.dut.inject_strobe = 1'b0;
        bench.dut.inject_ram = '0;
        $display("%0d ns: inject: job %0d, block RAM %0d word %0d bit %0d inverted at trace tick %0d",
                 longint'($realtime), job, job_target[job], job_word[job], job_bit[job], bench.trace_tick);
      end
      "sdram", "sdram_silent": begin
        bit          present;
        logic [71:0] word;
        logic [24:0] location;
        location = bench.sdram_location(job_word[job]);
        word = bench.memory.peek(location, present);
        if (!present) begin
          $display("ERROR: inject: job %0d, SDRAM word %0d not written yet at trace tick %0d", job, job_word[job],
                   bench.trace_tick);
        end else begin
          word[job_bit[job]] = ~word[job_bit[job]];
          // a silent error has its check bits made to match, as a wrong record written by the probe would
          if (job_kind[job] == "sdram_silent") word[71:64] = eltanin_pkg::secded_encode(word[63:0]);
          bench.memory.poke(location, word);
          $display("%0d ns: inject: job %0d, SDRAM word %0d bit %0d inverted at trace tick %0d%s", longint'($realtime),
                   job, job_word[job], job_bit[job], bench.trace_tick,
                   job_kind[job] == "sdram_silent" ? ", check bits rewritten" : "");
        end
      end
      default: $display("ERROR: inject: job %0d has unknown kind '%s'", job, job_kind[job]);
    endcase
  endtask

  // Run through the case once and fork one process per job at its tick, so
  // that each child simulates only from its upset to the compare point.
  initial begin
    string  list;
    string  run_dir;
    int     parallel;
    int     limit_seconds;
    int     order [$];
    int     forked;
    int     ended;

    parallel      = 1;
    limit_seconds = 900;
    forked        = 0;
    if ($value$plusargs("inject_list=%s", list)) begin
      if (!$value$plusargs("inject_dir=%s", run_dir)) $fatal(1, "inject: no +inject_dir=");
      void'($value$plusargs("inject_parallel=%d", parallel));
      void'($value$plusargs("inject_limit_s=%d", limit_seconds));
      if (!read_jobs(list) || job_kind.size() == 0) $fatal(1, "inject: no jobs in %s", list);
      foreach (job_tick[index]) order.push_back(index);
      order.sort() with (job_tick[item]);
      $display("inject: %0d jobs from trace tick %0d to %0d, %0d at a time", order.size(), job_tick[order[0]],
               job_tick[order[order.size() - 1]], parallel);

      foreach (order[position]) begin
        int job;
        job = order[position];
        wait (bench.trace_tick >= job_tick[job]);
        forked = inject_fork(run_dir, job, parallel, limit_seconds);
        if (forked != 0) begin
          if (forked < 0) $fatal(1, "inject: fork failed");
          bench.out_dir = $sformatf("%s/%0d", run_dir, job);
          inject(job);
          break;
        end
      end

      // the parent ends once every child has
      if (forked == 0) begin
        ended = inject_wait();
        if (ended == order.size()) begin
          $display("inject: every job ended");
          $finish;
        end else begin
          $display("ERROR: inject: %0d of %0d jobs ended", ended, order.size());
          $fatal(1, "inject: jobs lost");
        end
      end
    end
  end

endmodule
