// ODDRX1F simulation model
`timescale 1ns / 1ps
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first_half;
  logic second_half;
  logic second_half_held;

  // take both bits on the rising edge
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first_half  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half  <= D0;
      second_half <= D1;
    end
  end

  // hold D1 across the high phase so it leaves on the falling edge
  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) second_half_held <= 1'b0;
    else     second_half_held <= second_half;
  end

  assign Q = SCLK ? first_half : second_half_held;

endmodule
