// Pulse crossing testbench
`timescale 1ns / 1ps
module tb_pulse_crossing;

  // clocks, sdram_clk to decode_clk unless the plusargs say otherwise
  real source_ns = 10.0;
  real target_ns = 13.333;

  logic source_clk = 1'b0;
  logic target_clk = 1'b0;

  initial begin
    void'($value$plusargs("source_ns=%f", source_ns));
    void'($value$plusargs("target_ns=%f", target_ns));
  end

  always #(source_ns / 2.0) source_clk = ~source_clk;
  always #(target_ns / 2.0) target_clk = ~target_clk;

  // domain resets as the clock and reset block makes them
  logic por            = 1'b1;
  logic source_command = 1'b0;
  logic target_command = 1'b0;
  logic source_rst;
  logic target_rst;

  reset_sync source_reset (.clk(source_clk), .rst_in(por | source_command), .rst_out(source_rst));
  reset_sync target_reset (.clk(target_clk), .rst_in(por | target_command), .rst_out(target_rst));

  logic pulse_in = 1'b0;
  logic pulse_out;

  pulse_crossing dut (.*);

  // Book every pulse taken at the source and every pulse out. A pulse is
  // taken when the source side of the pair is out of reset. A reset that
  // begins cancels the pulses still on their way, and a pulse out with none
  // on its way is one that the crossing made.
  int   taken       = 0;
  int   refused     = 0;
  int   delivered   = 0;
  int   cancelled   = 0;
  int   made        = 0;
  int   on_the_way  = 0;
  logic either_rst;

  assign either_rst = source_rst | target_rst;

  always @(posedge source_clk) begin
    if (pulse_in) begin
      if (!dut.source_pair_rst) begin
        taken++;
        on_the_way++;
      end else begin
        refused++;
      end
    end
  end

  always @(posedge either_rst) begin
    cancelled += on_the_way;
    on_the_way = 0;
  end

  always @(posedge target_clk) begin
    if (pulse_out) begin
      if (on_the_way > 0) begin
        delivered++;
        on_the_way--;
      end else begin
        made++;
        if (made < 20) $display("%0t ERROR pulse out with no pulse on its way", $time);
      end
    end
  end

  // send one pulse in the next source clock
  task automatic send();
    @(posedge source_clk);
    #0.1;
    pulse_in = 1'b1;
    @(posedge source_clk);
    #0.1;
    pulse_in = 1'b0;
  endtask

  // send one pulse in the sixth source clock from now
  task automatic send_later();
    repeat (5) @(posedge source_clk);
    send();
  endtask

  task automatic reset_side(input bit target_side, input real length_ns);
    if (target_side) target_command = 1'b1;
    else             source_command = 1'b1;
    #(length_ns);
    target_command = 1'b0;
    source_command = 1'b0;
  endtask

  // wait until both sides are out of reset and the crossing is quiet
  task automatic settle();
    @(negedge either_rst iff 1'b1);
    repeat (12) @(posedge source_clk);
    repeat (12) @(posedge target_clk);
  endtask

  // bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 40) $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Send a pulse, start a reset of one side at an offset from it, then send
  // three or four more pulses, which must each come out once. The odd count
  // leaves the toggle at the other level for the next trial.
  task automatic trial(input bit target_side, input real offset_ns, input real length_ns, input int later);
    int delivered_before;
    @(posedge source_clk);
    #0.1;
    fork
      send_later();
      begin
        #(6.0 * source_ns + offset_ns);
        reset_side(target_side, length_ns);
      end
    join
    if (either_rst) settle();
    else begin
      repeat (12) @(posedge source_clk);
      repeat (12) @(posedge target_clk);
    end
    check(on_the_way == 0, $sformatf("%s reset at %0.1f ns: %0d pulses lost", target_side ? "target" : "source",
                                     offset_ns, on_the_way));
    on_the_way       = 0;
    delivered_before = delivered;
    repeat (later) begin
      send();
      repeat (8) @(posedge source_clk);
    end
    repeat (12) @(posedge target_clk);
    check(delivered - delivered_before == later, $sformatf("%s reset at %0.1f ns: %0d of %0d later pulses came out",
                                                           target_side ? "target" : "source", offset_ns,
                                                           delivered - delivered_before, later));
  endtask

  // Sweep the reset start from well before the pulse to after its pulse out,
  // in steps of a fraction of either clock, for a short and a long reset and
  // with the toggle at either level.
  task automatic sweep(input bit target_side, input string name);
    int made_before;
    int errors_before;
    int trials;
    made_before   = made;
    errors_before = errors;
    trials        = 0;
    $display("%0t test: %s", $time, name);
    for (real length_ns = 25.0; length_ns < 1100.0; length_ns += 975.0)
      for (real offset_ns = -40.0; offset_ns <= 80.0; offset_ns += 0.7)
        for (int later = 3; later <= 4; later++) begin
          trial(target_side, offset_ns, length_ns, later);
          trials++;
        end
    $display("  %0d trials, %0d pulses taken, %0d refused, %0d delivered, %0d cancelled by a reset, %0d made",
             trials, taken, refused, delivered, cancelled, made);
    check(made == made_before, $sformatf("%s: %0d pulses made by a reset", name, made - made_before));
    if (errors == errors_before) begin
      passed++;
      $display("%0t pass: %s", $time, name);
    end else begin
      failed++;
      $display("%0t FAIL: %s (%0d errors)", $time, name, errors - errors_before);
    end
  endtask

  initial begin
    $display("source clock %0.3f ns, target clock %0.3f ns", source_ns, target_ns);
    #100;
    por = 1'b0;
    settle();

    sweep(1'b0, "source reset at every phase of a pulse");
    sweep(1'b1, "target reset at every phase of a pulse");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "pulse crossing test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
