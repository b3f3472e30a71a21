// Timestamp merge output queue and register
module merge_output
  import eltanin_pkg::*;
  import merge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  push,
  input  entry_t      entry,
  input  logic        capture_start,
  output logic [2:0]  room,
  output logic        empty,
  output logic        mismatch,

  output logic        out_valid,
  output logic [63:0] out_record,
  output logic [7:0]  out_parity,
  input  logic        out_ready
);

  output_t    copy_q    [3];
  output_t    copy_next [3];
  output_t    copy_vote [3];
  logic [2:0] copy_mismatch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] copy_load;
  logic [2:0] copy_timebase;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t     queue [4];
  entry_t     head;

  assign head = queue[copy_vote[0].read_pointer[1:0]];

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    merge_output_control control (
      .current       (copy_vote[k]),
      .push          (push[k]),
      .head_epoch    (head.epoch),
      .head_upper    (head.upper),
      .out_ready     (out_ready),
      .capture_start (capture_start),
      .next          (copy_next[k]),
      .room          (room[k]),
      .load          (copy_load[k]),
      .timebase      (copy_timebase[k])
    );

    tmr_reg #(.WIDTH($bits(output_t)), .RESET_VALUE(OUTPUT_RESET), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (copy_q[(k + 1) % 3]),
      .copy_b   (copy_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (copy_next[k]),
      .q        (copy_q[k]),
      .voted    (copy_vote[k]),
      .mismatch (copy_mismatch[k])
    );
  end

  assign mismatch = |copy_mismatch;
  assign empty    = !copy_vote[0].busy;

  // queue words
  always_ff @(posedge clk) begin
    if (push[0]) queue[copy_vote[0].write_pointer[1:0]] <= entry;
  end

  // output register
  logic [63:0] timebase_record;
  logic [7:0]  timebase_parity;

  assign timebase_record = {KIND_TIMEBASE, head.record[59:57], 1'b0, head.record[55:32], 8'd0, head.upper};
  assign timebase_parity = {^{KIND_TIMEBASE, head.record[59:57]}, head.parity[6:4], 1'b0, head.upper_parity};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_record <= '0;
      out_parity <= '0;
    end else if (copy_load[0]) begin
      out_record <= copy_timebase[0] ? timebase_record : head.record;
      out_parity <= copy_timebase[0] ? timebase_parity : head.parity;
    end
  end

  assign out_valid = vote1(copy_q[0].out_valid, copy_q[1].out_valid, copy_q[2].out_valid);

endmodule
