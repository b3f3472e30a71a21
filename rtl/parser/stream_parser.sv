// Stream parser and decompressor
module stream_parser #(
  parameter int CORE = 0
) (
  input  logic             clk,
  input  logic             rst,

  // beats from the deformatter
  input  logic [2:0]       in_valid_tmr,
  input  logic [63:0]      in_bytes,
  input  logic [7:0]       in_parity,
  input  logic [3:0]       in_count,
  output logic             in_ready,
  input  logic             close_req,
  input  logic [3:0]       close_cause,
  output logic             close_ack,

  // reorder bank
  output logic [2:0]       wr_count,
  output logic [3:0][63:0] wr_record,
  output logic [3:0][7:0]  wr_parity,
  output logic [47:0]      wm_in,
  output logic [5:0]       wm_in_parity,
  output logic             wm_in_valid,
  input  logic [12:0]      bank_free,

  // vote health
  output logic [8:0]       vote_mismatch
);

  parser_pkg::group_t group;

  parser_window window (
    .clk              (clk),
    .rst              (rst),
    .in_valid_tmr     (in_valid_tmr),
    .in_bytes         (in_bytes),
    .in_parity        (in_parity),
    .in_count         (in_count),
    .in_ready         (in_ready),
    .close_req        (close_req),
    .close_cause      (close_cause),
    .close_ack        (close_ack),
    .group            (group),
    .control_mismatch (vote_mismatch[2:0])
  );

  parser_decoder #(.CORE(CORE)) decoder (
    .clk              (clk),
    .rst              (rst),
    .group            (group),
    .bank_free        (bank_free),
    .wr_count         (wr_count),
    .wr_record        (wr_record),
    .wr_parity        (wr_parity),
    .wm_in            (wm_in),
    .wm_in_parity     (wm_in_parity),
    .wm_in_valid      (wm_in_valid),
    .control_mismatch (vote_mismatch[5:3]),
    .time_mismatch    (vote_mismatch[8:6])
  );

endmodule
