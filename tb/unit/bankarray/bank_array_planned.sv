// Bank array under the instance name of the image
module bank_array_planned (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [7:0][2:0]       wr_count,
  input  logic [3:0][63:0]      wr_record,
  input  logic [3:0][7:0]       wr_parity,
  input  logic [7:0][47:0]      wm_in,
  input  logic [7:0][5:0]       wm_in_parity,
  input  logic [7:0]            wm_in_valid,
  output logic [7:0][12:0]      bank_free,
  output logic [7:0]            head_valid,
  output logic [7:0][63:0]      head_record,
  output logic [7:0][7:0]       head_parity,
  output logic [7:0][1:0]       head_status,
  output logic [7:0]            next_valid,
  output logic [7:0][63:0]      next_record,
  output logic [7:0][7:0]       next_parity,
  output logic [7:0][1:0]       next_status,
  output logic [7:0]            after_valid,
  output logic [7:0][63:0]      after_record,
  output logic [7:0][7:0]       after_parity,
  output logic [7:0][1:0]       after_status,
  input  logic [7:0]            pop,
  output logic [7:0][47:0]      wm_out,
  output logic [7:0][5:0]       wm_out_parity,
  output logic [7:0]            empty,
  output logic [7:0][12:0]      level,
  output logic [7:0][2:0]       vote_mismatch
);

  // The block RAM plan of the image finds the sub-banks by this name.
  bank_array banks (.*);

endmodule
