// TRELLIS_FF with an upset input
`timescale 1ns / 1ps
module inject_ff #(
  parameter         GSR     = "ENABLED",
  parameter [127:0] CEMUX   = "1",
  parameter         CLKMUX  = "CLK",
  parameter         LSRMUX  = "LSR",
  parameter         SRMODE  = "LSR_OVER_CE",
  parameter         REGSET  = "RESET",
  parameter [127:0] LSRMODE = "LSR"
) (
  input  logic        CLK,
  input  logic        LSR,
  input  logic        CE,
  input  logic        DI,
  input  logic        M,
  output logic        Q,
  input  logic [16:0] INJECT_FF,
  input  logic [16:0] INJECT_SELF
);

  // An upset inverts the value that the flip-flop holds after the edge at
  // which it is selected, whether or not its enable is asserted then, so the
  // cell's own model runs with its enable taken as 1.
  logic enable;
  logic hit;

  if (CEMUX == "1") begin : gen_always
    assign enable = 1'b1;
  end else if (CEMUX == "0") begin : gen_never
    assign enable = 1'b0;
  end else if (CEMUX == "INV") begin : gen_inverted
    assign enable = ~CE;
  end else begin : gen_enable
    assign enable = CE;
  end

  assign hit = INJECT_FF == INJECT_SELF;

  TRELLIS_FF #(
    .GSR     (GSR),
    .CEMUX   ("1"),
    .CLKMUX  (CLKMUX),
    .LSRMUX  (LSRMUX),
    .SRMODE  (SRMODE),
    .REGSET  (REGSET),
    .LSRMODE (LSRMODE)
  ) model (
    .CLK (CLK),
    .LSR (LSR),
    .CE  (1'b1),
    .DI  ((enable ? DI : Q) ^ hit),
    .M   (M),
    .Q   (Q)
  );

endmodule
