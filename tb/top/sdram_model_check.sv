// SDRAM model self-check
`timescale 1ns / 1ps
module sdram_model_check;

  real         half_period = 5.0;
  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic [3:0]  command = 4'b0111;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [8:0]  dqm = '0;
  logic [71:0] dq = '0;
  logic [71:0] dq_out;
  logic [8:0]  dq_oe;

  int passed = 0;
  int failed = 0;

  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] TERMINATE = 4'b0110;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] MODE      = 4'b0000;

  // short power-up wait and refresh interval keep the check quick
  sdram_model #(.T_INIT(1000.0), .T_REFI(2000.0)) memory (
    .clk    (clk),
    .cke    (cke),
    .cs_n   (command[3]),
    .ras_n  (command[2]),
    .cas_n  (command[1]),
    .we_n   (command[0]),
    .ba     (ba),
    .a      (a),
    .dqm    (dqm),
    .dq     (dq),
    .dq_out (dq_out),
    .dq_oe  (dq_oe)
  );

  always #(half_period) clk = ~clk;

  // present a command for one clock, set up on the falling edge
  task automatic issue(input logic [3:0] code, input logic [1:0] bank = '0, input logic [12:0] address = '0,
                       input logic [71:0] data = '0);
    @(negedge clk);
    command = code;
    ba      = bank;
    a       = address;
    dq      = data;
    @(negedge clk);
    command = NOP;
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) @(negedge clk);
  endtask

  function automatic logic [71:0] pattern(input int index);
    return {8'(index), 32'hC0DE_0000 | 32'(index), 32'h1234_5678 ^ 32'(index * 7)};
  endfunction

  task automatic expect_errors(input string name, input int start_errors, input bit want_error);
    bit seen;
    seen = memory.errors > start_errors;
    if (seen == want_error) begin
      passed++;
      $display("model check: %s: pass (%0d errors)", name, memory.errors - start_errors);
    end else begin
      failed++;
      $display("model check: %s: FAIL (%0d errors, %s expected)", name, memory.errors - start_errors,
               want_error ? "some" : "none");
    end
  endtask

  // precharge everything and refresh, so a sub-test starts clean
  task automatic settle();
    issue(PRECHARGE, 0, 13'h400);
    idle(3);
    issue(REFRESH);
    idle(8);
  endtask

  initial begin
    int start_errors;
    logic [71:0] seen [8];
    bit data_ok;

    // power-up and initialization
    idle(10);
    cke = 1'b1;
    idle(110);
    start_errors = memory.errors;
    issue(PRECHARGE, 0, 13'h400);
    idle(2);
    issue(REFRESH);
    idle(7);
    issue(REFRESH);
    idle(7);
    // CAS latency 2, full page, sequential
    issue(MODE, 0, 13'b000_0_00_010_0_111);
    idle(2);
    expect_errors("legal initialization", start_errors, 1'b0);

    // full-page write of eight words, then read them back
    start_errors = memory.errors;
    issue(ACTIVE, 2'd1, 13'd77);
    idle(1);
    @(negedge clk);
    command = WRITE; ba = 2'd1; a = 13'd100; dq = pattern(0);
    for (int index = 1; index < 8; index++) begin
      @(negedge clk);
      command = NOP; dq = pattern(index);
    end
    @(negedge clk);
    command = TERMINATE;
    @(negedge clk);
    command = NOP;
    idle(2);
    issue(READ, 2'd1, 13'd100);
    // data for the read edge plus CAS latency is valid just after that edge
    @(posedge clk);
    for (int index = 0; index < 8; index++) begin
      @(posedge clk);
      #1.0;
      seen[index] = dq_out;
      if (index == 6) command = TERMINATE;
    end
    command = NOP;
    idle(2);
    issue(PRECHARGE, 2'd1);
    idle(3);
    data_ok = 1'b1;
    for (int index = 0; index < 8; index++)
      if (seen[index] !== pattern(index)) begin
        data_ok = 1'b0;
        $display("  read word %0d: %h, wrote %h", index, seen[index], pattern(index));
      end
    expect_errors("legal write and read burst", start_errors, 1'b0);
    if (data_ok) begin passed++; $display("model check: read data matches: pass"); end
    else begin failed++; $display("model check: read data matches: FAIL"); end

    // self refresh entry and exit
    start_errors = memory.errors;
    settle();
    @(negedge clk);
    command = REFRESH; cke = 1'b0;
    @(negedge clk);
    command = NOP;
    idle(50);
    cke = 1'b1;
    idle(9);
    issue(ACTIVE, 2'd0, 13'd5);
    idle(5);
    issue(PRECHARGE, 2'd0);
    idle(3);
    expect_errors("legal self refresh", start_errors, 1'b0);

    // planted violations, one at a time
    $display("model check: planted violations follow, and each must be reported");
    start_errors = memory.errors;
    settle();
    @(negedge clk);
    command = ACTIVE; ba = 2'd0; a = 13'd1;
    @(negedge clk);
    command = READ; a = 13'd0;
    @(negedge clk);
    command = NOP;
    idle(6);
    issue(PRECHARGE, 2'd0);
    idle(3);
    expect_errors("tRCD violation caught", start_errors, 1'b1);

    start_errors = memory.errors;
    settle();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(5);
    @(negedge clk);
    command = PRECHARGE; ba = 2'd0; a = 13'd0;
    @(negedge clk);
    command = ACTIVE; a = 13'd2;
    @(negedge clk);
    command = NOP;
    idle(5);
    issue(PRECHARGE, 2'd0);
    idle(3);
    expect_errors("tRP violation caught", start_errors, 1'b1);

    start_errors = memory.errors;
    settle();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(1);
    issue(PRECHARGE, 2'd0);
    idle(3);
    expect_errors("tRAS violation caught", start_errors, 1'b1);

    // tRC needs a finer clock: ACTIVE, PRECHARGE at 37.5 ns, ACTIVE at 52.5 ns
    start_errors = memory.errors;
    settle();
    half_period = 3.75;
    idle(2);
    issue(ACTIVE, 2'd0, 13'd1);
    idle(3);
    issue(PRECHARGE, 2'd0);
    issue(ACTIVE, 2'd0, 13'd2);
    idle(9);
    issue(PRECHARGE, 2'd0);
    idle(5);
    half_period = 5.0;
    idle(2);
    expect_errors("tRC violation caught", start_errors, 1'b1);

    start_errors = memory.errors;
    settle();
    issue(REFRESH);
    idle(2);
    issue(ACTIVE, 2'd0, 13'd1);
    idle(5);
    issue(PRECHARGE, 2'd0);
    idle(3);
    expect_errors("tRFC violation caught", start_errors, 1'b1);

    start_errors = memory.errors;
    settle();
    @(negedge clk);
    command = REFRESH; cke = 1'b0;
    @(negedge clk);
    command = NOP;
    idle(20);
    cke = 1'b1;
    idle(2);
    issue(ACTIVE, 2'd0, 13'd5);
    idle(5);
    issue(PRECHARGE, 2'd0);
    idle(3);
    expect_errors("tXSR violation caught", start_errors, 1'b1);

    // ten intervals without a refresh
    start_errors = memory.errors;
    settle();
    idle(2000);
    expect_errors("refresh interval violation caught", start_errors, 1'b1);

    start_errors = memory.errors;
    settle();
    issue(MODE, 0, 13'b000_0_00_100_0_111);
    idle(3);
    expect_errors("CAS latency 4 refused", start_errors, 1'b1);

    // a clock faster than the grade allows at CAS latency 2
    start_errors = memory.errors;
    settle();
    half_period = 3.0;
    idle(4);
    half_period = 5.0;
    idle(2);
    expect_errors("tCK violation caught", start_errors, 1'b1);

    memory.report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
