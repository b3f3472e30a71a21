// Shared stream parser for every core
module shared_parser #(
  parameter int CORES = 8
) (
  input  logic                        clk,
  input  logic                        rst,

  // beats from the deformatter
  input  logic [CORES-1:0][2:0]       in_valid_tmr,
  input  logic [CORES-1:0][63:0]      in_bytes,
  input  logic [CORES-1:0][7:0]       in_parity,
  input  logic [CORES-1:0][2:0][3:0]  in_count_tmr,
  output logic [CORES-1:0]            in_ready,
  input  logic [CORES-1:0][2:0]       close_req_tmr,
  input  logic [CORES-1:0][3:0]       close_cause,
  output logic [CORES-1:0]            close_ack,

  // reorder banks
  output logic [CORES-1:0][2:0]       wr_count,
  output logic [CORES-1:0][3:0][63:0] wr_record,
  output logic [CORES-1:0][3:0][7:0]  wr_parity,
  output logic [CORES-1:0][47:0]      wm_in,
  output logic [CORES-1:0][5:0]       wm_in_parity,
  output logic [CORES-1:0]            wm_in_valid,
  input  logic [CORES-1:0][12:0]      bank_free,

  // decode reset in a running capture
  input  logic [2:0]                  resume,
  input  logic [CORES-1:0]            core_enable,

  // vote health
  output logic [CORES-1:0][8:0]       vote_mismatch
);

  parser_pkg::group_t group;
  logic [2:0]         group_core;
  logic [2:0][2:0]    group_core_copy;
  logic [2:0]         window_mismatch;
  logic [2:0]         context_mismatch;
  logic [2:0]         tag_mismatch;
  logic [2:0]         state_mismatch;
  logic [2:0]         time_mismatch;

  shared_parser_window #(.CORES(CORES)) window (
    .clk              (clk),
    .rst              (rst),
    .in_valid_tmr     (in_valid_tmr),
    .in_bytes         (in_bytes),
    .in_parity        (in_parity),
    .in_count_tmr     (in_count_tmr),
    .in_ready         (in_ready),
    .close_req_tmr    (close_req_tmr),
    .close_cause      (close_cause),
    .close_ack        (close_ack),
    .group            (group),
    .group_core       (group_core),
    .group_core_copy  (group_core_copy),
    .control_mismatch (window_mismatch),
    .context_mismatch (context_mismatch)
  );

  shared_parser_decoder #(.CORES(CORES)) decoder (
    .clk              (clk),
    .rst              (rst),
    .group            (group),
    .group_core       (group_core),
    .group_core_copy  (group_core_copy),
    .resume           (resume),
    .core_enable      (core_enable),
    .bank_free        (bank_free),
    .wr_count         (wr_count),
    .wr_record        (wr_record),
    .wr_parity        (wr_parity),
    .wm_in            (wm_in),
    .wm_in_parity     (wm_in_parity),
    .wm_in_valid      (wm_in_valid),
    .control_mismatch (tag_mismatch),
    .state_mismatch   (state_mismatch),
    .time_mismatch    (time_mismatch)
  );

  // report the shared engine's mismatches against every core
  assign vote_mismatch = {CORES{time_mismatch, state_mismatch | tag_mismatch, window_mismatch | context_mismatch}};

endmodule
