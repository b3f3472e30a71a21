// Deformatter close causes
`timescale 1ns / 1ps

module tb_deformatter_close;
  import eltanin_pkg::*;

  localparam int CORES = 8;

  logic                       clk = 1'b0;
  logic                       rst = 1'b1;
  logic [143:0]               fifo_data = '0;
  logic [2:0]                 fifo_valid;
  logic [2:0]                 fifo_clear = '0;
  logic [2:0]                 fifo_read;
  logic [2:0]                 lost = '0;
  logic [CORES-1:0][2:0]      in_valid_tmr;
  logic [CORES-1:0][63:0]     in_bytes;
  logic [CORES-1:0][7:0]      in_parity;
  logic [CORES-1:0][2:0][3:0] in_count_tmr;
  logic [CORES-1:0]           in_ready = '1;
  logic [CORES-1:0]           close_req;
  logic [CORES-1:0][2:0]     close_req_tmr;

  // copy 0 of the close request
  for (genvar core = 0; core < CORES; core++) begin : gen_close
    assign close_req[core] = close_req_tmr[core][0];
  end
  logic [CORES-1:0][3:0]      close_cause;
  logic [CORES-1:0]           close_ack = '0;
  logic [15:0]                ecc_corrected;
  logic [15:0]                ecc_uncorrectable;
  logic                       vote_mismatch;

  always #6.667 clk = ~clk;

  deformatter #(.CORES(CORES)) dut (
    .decode_clk (clk),
    .decode_rst (rst),
    .*
  );

  // frame FIFO with the block RAM's one-cycle read
  logic [143:0] queue [$];

  assign fifo_valid = {3{queue.size() != 0}};

  always @(posedge clk) begin
    if (fifo_read[0] && queue.size() != 0) fifo_data <= queue.pop_front();
  end

  function automatic logic [143:0] notice(input logic [7:0] mask);
    logic [63:0] low;
    logic [63:0] high;
    low  = {56'd0, mask};
    high = {4'hf, 60'd0};
    return {secded_encode(high), high, secded_encode(low), low};
  endfunction

  // parsers: each acknowledges at once unless it is held busy
  logic [CORES-1:0] busy = '0;

  always @(posedge clk) begin
    for (int p = 0; p < CORES; p++) close_ack[p] <= close_req[p] && !busy[p];
  end

  int passed = 0;
  int failed = 0;

  task automatic expect_cause(input int core, input logic [3:0] cause, input string text);
    if (close_req[core] && close_cause[core] == cause) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s: request %0d, cause %0d, %0d expected", text, close_req[core], close_cause[core], cause);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // let the closes of the reset go
    $display("reset ends, every stream closed with DECODE_RESET");
    repeat (20) @(posedge clk);
    if (close_req != '0) begin
      failed++;
      $display("FAIL closes of the reset still pending: %b", close_req);
    end

    // a loss notice for core 2, whose parser is busy
    busy[2] = 1'b1;
    busy[5] = 1'b1;
    queue.push_back(notice(8'h04));
    $display("loss notice for core 2, its parser busy");
    repeat (20) @(posedge clk);
    expect_cause(2, CAUSE_FRAME_LOSS, "core 2 waits with FRAME_LOSS");

    // the clock is lost while that close waits
    $display("clock lost");
    lost = 3'b111;
    repeat (20) @(posedge clk);
    expect_cause(2, CAUSE_CLOCK_LOSS, "the clock loss takes over the waiting close of core 2");
    expect_cause(5, CAUSE_CLOCK_LOSS, "core 5 closed with CLOCK_LOSS");
    lost = 3'b000;
    repeat (20) @(posedge clk);

    // a later notice leaves the waiting CLOCK_LOSS as it is
    queue.push_back(notice(8'h20));
    $display("loss notice for core 5 while its CLOCK_LOSS close waits");
    repeat (20) @(posedge clk);
    expect_cause(5, CAUSE_CLOCK_LOSS, "core 5 keeps CLOCK_LOSS");

    // the parsers take their closes
    busy = '0;
    repeat (20) @(posedge clk);
    if (close_req == '0) begin
      passed++;
      $display("PASS every close acknowledged");
    end else begin
      failed++;
      $display("FAIL closes still pending after the acknowledgements: %b", close_req);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
