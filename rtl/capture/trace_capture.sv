// Trace capture, lane training, frame FIFO and deformatter
module trace_capture #(
  parameter int LANES = 17,
  parameter int CORES = 8
) (
  input  logic                        trace_clk,
  input  logic                        trace_rst,
  input  logic                        decode_clk,
  input  logic                        decode_rst,
  input  logic                        por,

  // lanes and delay cells (trace_clk)
  input  logic [LANES-1:0]            lane_delayed,
  output logic [LANES-1:0]            delay_loadn,
  output logic [LANES-1:0]            delay_move,
  output logic [LANES-1:0]            delay_direction,
  input  logic [LANES-1:0]            delay_cflag,

  // training command, override and status (trace_clk)
  input  logic                        train_start,
  input  logic                        override_enable,
  input  logic [LANES-1:0][6:0]       override_tap,
  input  logic [LANES-1:0][2:0]       override_slip,
  output logic [LANES-1:0][6:0]       lane_tap,
  output logic [LANES-1:0][2:0]       lane_slip,
  output logic [LANES-1:0][7:0]       lane_errors,
  output logic [LANES-1:0]            lane_fault,
  output logic                        trained,
  output logic                        training_failed,
  output logic [7:0]                  training_attempts,
  output logic [15:0]                 invalid_frames,
  output logic [15:0]                 dropped_frames,
  output logic [7:0]                  loss_mask,
  output logic                        trace_parity_error,
  output logic                        trace_vote_mismatch,

  // parsers (decode_clk)
  output logic [CORES-1:0][2:0]       in_valid_tmr,
  output logic [CORES-1:0][63:0]      in_bytes,
  output logic [CORES-1:0][7:0]       in_parity,
  output logic [CORES-1:0][2:0][3:0]  in_count_tmr,
  input  logic [CORES-1:0]            in_ready,
  output logic [CORES-1:0][2:0]       close_req_tmr,
  output logic [CORES-1:0][3:0]       close_cause,
  input  logic [CORES-1:0]            close_ack,

  // clock loss and decode status (decode_clk)
  input  logic [15:0]                 steady_toggles,
  output logic                        clock_lost,
  output logic                        trace_reset_request,
  output logic [15:0]                 clock_loss_count,
  output logic [15:0]                 ecc_corrected,
  output logic [15:0]                 ecc_uncorrectable,
  output logic                        decode_vote_mismatch
);

  // lane sampling and slip
  logic [2:0][LANES-1:0][2:0] slip;
  logic [2:0][LANES-1:0][9:0] history;
  logic [2:0][LANES-1:0][1:0] beat;

  capture_lanes #(.LANES(LANES)) lanes (
    .trace_clk, .trace_rst, .lane_delayed, .slip, .history, .beat);

  // training
  logic [2:0]             idle_valid;
  logic [2:0][LANES-2:0]  idle_error;
  // frame assembly follows the next beat count only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][1:0]        beat_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][1:0]        beat_next;
  logic [2:0]             aligned;
  logic [2:0]             running;
  logic                   training_mismatch;

  // Clear the lane settings, and so arm training, at configuration and on the
  // monitor's clock-loss request only. A trace reset by register keeps them.
  // Each training copy takes its settings reset from a chain of its own, so
  // that an upset in a chain clears the settings of one copy only.
  logic [2:0] setting_rst;

  for (genvar k = 0; k < 3; k++) begin : gen_setting_reset
    reset_sync_chain chain (
      .clk(trace_clk), .rst_in(por || trace_reset_request), .locked(2'b11), .request(1'b0), .ready(1'b1),
      .copy_a(1'b0), .copy_b(1'b0), .last(setting_rst[k]));
  end

  lane_training_serial #(.LANES(LANES)) training (
    .trace_clk, .trace_rst, .setting_rst, .history, .beat, .idle_valid, .idle_error,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag,
    .train_start, .override_enable, .override_tap, .override_slip,
    .slip, .beat_index, .beat_next, .aligned, .running,
    .lane_tap, .lane_slip, .lane_errors, .lane_fault,
    .trained, .training_failed, .training_attempts,
    .vote_mismatch(training_mismatch));

  // frame assembly
  logic [2:0]   fifo_ready;
  logic [2:0]   fifo_write_clear;
  logic [2:0]   fifo_write;
  logic [143:0] fifo_write_data;
  logic         assembly_mismatch;

  frame_assembly #(.LANES(LANES)) assembly (
    .trace_clk, .trace_rst, .beat, .beat_next, .aligned, .running,
    .idle_valid, .idle_error,
    .fifo_ready, .fifo_clear(fifo_write_clear), .fifo_write, .fifo_data(fifo_write_data),
    .loss_mask, .invalid_frames, .dropped_frames, .parity_error(trace_parity_error),
    .vote_mismatch(assembly_mismatch));

  // clock-loss toggle, reset by the decode domain so that it runs while the trace domain is held
  logic       toggle_rst;
  logic [2:0] toggle;
  logic       toggle_mismatch;

  reset_sync toggle_reset (.clk(trace_clk), .rst_in(decode_rst), .rst_out(toggle_rst));

  clock_toggle divider (
    .trace_clk, .rst(toggle_rst), .toggle, .vote_mismatch(toggle_mismatch));

  // clock-loss monitor
  logic [2:0] lost;
  logic       monitor_mismatch;

  clock_monitor monitor (
    .decode_clk, .decode_rst, .toggle, .steady_toggles, .lost,
    .clock_lost, .trace_reset_request, .loss_count(clock_loss_count),
    .vote_mismatch(monitor_mismatch));

  // frame FIFO, held in its joint reset while the clock is lost
  logic [143:0] fifo_read_data;
  logic [2:0]   fifo_valid;
  logic [2:0]   fifo_read_clear;
  logic [2:0]   fifo_read;
  logic         fifo_write_mismatch;
  logic         fifo_read_mismatch;

  async_fifo #(.WIDTH(144), .DEPTH(512)) frame_fifo (
    .wr_clk(trace_clk), .wr_rst(trace_rst), .wr_en(fifo_write), .wr_data(fifo_write_data),
    .wr_ready(fifo_ready), .wr_clear(fifo_write_clear),
    .rd_clk(decode_clk), .rd_rst(decode_rst), .rd_hold(clock_lost),
    .rd_en(fifo_read), .rd_data(fifo_read_data), .rd_valid(fifo_valid), .rd_clear(fifo_read_clear),
    .wr_vote_mismatch(fifo_write_mismatch), .rd_vote_mismatch(fifo_read_mismatch));

  // deformatter
  logic deformatter_mismatch;

  deformatter #(.CORES(CORES)) deformat (
    .decode_clk, .decode_rst,
    .fifo_data(fifo_read_data), .fifo_valid, .fifo_clear(fifo_read_clear), .fifo_read,
    .lost, .in_valid_tmr, .in_bytes, .in_parity, .in_count_tmr, .in_ready,
    .close_req_tmr, .close_cause, .close_ack, .ecc_corrected, .ecc_uncorrectable,
    .vote_mismatch(deformatter_mismatch));

  assign trace_vote_mismatch  = training_mismatch | assembly_mismatch | toggle_mismatch
                              | fifo_write_mismatch;
  assign decode_vote_mismatch = monitor_mismatch | fifo_read_mismatch | deformatter_mismatch;

endmodule
