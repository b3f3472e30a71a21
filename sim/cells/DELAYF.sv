// DELAYF behavioural model
`timescale 1ps / 1ps
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam int TAPS   = 128;
  localparam int TAP_PS = 25;

  int tap = DEL_VALUE;

  // reset to the initial value while LOADN is low
  always @(negedge LOADN) tap = DEL_VALUE;

  // step one tap per rising edge of MOVE, saturating at both ends
  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && tap < TAPS - 1) tap = tap + 1;
      else if (DIRECTION && tap > 0)    tap = tap - 1;
    end
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

  // transport delay so that every input edge is kept
  // Icarus takes no automatic variables in a fork, and under Verilator the
  // capture unit test fails with the intra-assignment form, so each simulator
  // reads its own.
`ifdef VERILATOR
  always @(A) begin
    fork
      automatic logic value   = A;
      automatic int   wait_ps = tap * TAP_PS;
      begin
        #(wait_ps);
        Z = value;
      end
    join_none
  end
`else
  always @(A) Z <= #(tap * TAP_PS) A;
`endif

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF: DEL_MODE %s is modelled as USER_DEFINED", DEL_MODE);
    Z = 1'b0;
  end

endmodule
