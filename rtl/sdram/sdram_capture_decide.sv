// SDRAM capture branch decisions
(* keep_hierarchy *)
module sdram_capture_decide #(
  parameter int READ_SETTLE  = 3,
  parameter int READ_LATENCY = 6
) (
  input  logic [12:0] state,          // one-hot, indexed by the state codes
  input  logic       timer_zero,
  input  logic [4:0] settle,
  input  logic       refresh_due,
  input  logic [2:0] refresh_count,
  input  logic [3:0] step,           // descriptor word, or scrub reads issued
  input  logic       row_open,
  input  logic       next_open,
  input  logic       old_pending,
  input  logic       first_column,
  input  logic       column_3,
  input  logic       column_from_4,
  input  logic       column_999,
  input  logic       column_from_1000,
  input  logic       last_column,
  input  logic       recovered,
  input  logic       stop,
  input  logic       start_pending,
  input  logic       stop_request,
  input  logic       record_held,
  input  logic       record_spare,
  input  logic       rec_valid,
  input  logic [READ_LATENCY:0] reads_in_flight,
  input  logic       copy_good,
  input  logic       phase,           // decisions other than writes are taken in this cycle
  input  logic       writing,         // a write applies in this cycle
  input  logic       scrub_due,
  input  logic       scrubbing,       // a scrub burst holds its row open
  input  logic       scrub_passing,   // the burst passes over its words to write them back
  input  logic [7:0] scrub_fix,       // words of the burst still to pass over that need a write-back
  input  logic       scrub_reading,   // a scrub read applies in this cycle

  output logic       run_write,
  output logic       run_record,      // a write of a record, not of a block TIMEBASE
  output logic       run_close,
  output logic       run_open,
  output logic       run_close_old,
  output logic       run_open_next,
  output logic       init_settle,
  output logic       init_done,
  output logic       init_precharge,
  output logic       init_refresh,
  output logic       init_refresh_again,
  output logic       init_mode,
  output logic       init_open_descriptor,
  output logic       read_descriptor,
  output logic       read_settle,
  output logic       read_done,
  output logic       recover,
  output logic       leave_for_self_refresh,
  output logic       leave_for_refresh,
  output logic       start,
  output logic       close_rows,
  output logic       refresh_issue,
  output logic       refresh_return,
  output logic       write_open,
  output logic       write_descriptor,
  output logic       write_last,      // the write of the last descriptor word
  output logic       write_done,
  output logic       self_refresh_issue,
  output logic       scrub_open,
  output logic       scrub_read,
  output logic       scrub_next,
  output logic       scrub_close,
  output logic       unknown
);

  // state codes, in the order of state_t in sdram_capture
  localparam logic [3:0] S_INIT_WAIT      = 4'd0;
  localparam logic [3:0] S_INIT_CKE       = 4'd1;
  localparam logic [3:0] S_INIT_PRECHARGE = 4'd2;
  localparam logic [3:0] S_INIT_REFRESH   = 4'd3;
  localparam logic [3:0] S_INIT_MODE      = 4'd4;
  localparam logic [3:0] S_DESC_READ      = 4'd5;
  localparam logic [3:0] S_IDLE           = 4'd6;
  localparam logic [3:0] S_RUN            = 4'd7;
  localparam logic [3:0] S_CLOSE          = 4'd8;
  localparam logic [3:0] S_REFRESH        = 4'd9;
  localparam logic [3:0] S_DESC_WRITE     = 4'd10;
  localparam logic [3:0] S_HOLD           = 4'd11;
  localparam logic [3:0] S_SELF_REFRESH   = 4'd12;

  logic in_init_wait;
  logic in_init_cke;
  logic in_init_precharge;
  logic in_init_refresh;
  logic in_init_mode;
  logic in_desc_read;
  logic in_idle;
  logic in_run;
  logic in_close;
  logic in_refresh;
  logic in_desc_write;
  logic in_hold;
  logic in_self_refresh;
  logic wait_state;
  logic free;
  logic reads_idle;
  logic scrub_fix_pending;

  assign in_init_wait      = state[S_INIT_WAIT];
  assign in_init_cke       = state[S_INIT_CKE];
  assign in_init_precharge = state[S_INIT_PRECHARGE];
  assign in_init_refresh   = state[S_INIT_REFRESH];
  assign in_init_mode      = state[S_INIT_MODE];
  assign in_desc_read      = state[S_DESC_READ];
  assign in_idle           = state[S_IDLE];
  assign in_run            = state[S_RUN];
  assign in_close          = state[S_CLOSE];
  assign in_refresh        = state[S_REFRESH];
  assign in_desc_write     = state[S_DESC_WRITE];
  assign in_hold           = state[S_HOLD];
  assign in_self_refresh   = state[S_SELF_REFRESH];
  assign wait_state        = in_idle || in_hold;
  assign unknown           = state == '0;

  // conditions from the voted fields
  // A cycle is free when neither a write nor another decision applies in it.
  assign free              = phase && !writing;
  assign reads_idle        = reads_in_flight == '0;
  assign scrub_fix_pending = scrub_fix != 8'd0;

  // A decision is taken only in a cycle in which no earlier one applies, so
  // that every decision sees the state its predecessor left. Writes are the
  // exception, one follows another in every cycle of a row, and so are the
  // reads of a scrub burst. The recovery and
  // the return from an unknown state change no field that another decision
  // reads before it applies.

  // start-up
  logic ready;
  assign ready = free && timer_zero;

  assign init_settle          = ready && in_init_wait && settle == 5'd0;
  assign init_done            = ready && in_init_wait && settle != 5'd0;
  assign init_precharge       = ready && in_init_cke;
  assign init_refresh         = ready && in_init_precharge;
  assign init_refresh_again   = ready && in_init_refresh && refresh_count != 3'd7;
  assign init_mode            = ready && in_init_refresh && refresh_count == 3'd7;
  assign init_open_descriptor = ready && in_init_mode;

  // descriptor read: the three copies, then their judgement
  // The recovery follows the judgement in any cycle, because it lasts one
  // cycle only.
  assign read_descriptor = ready && in_desc_read && step < 4'd12;
  assign read_settle     = free && in_desc_read && step == 4'd12 && reads_idle && settle != 5'(READ_SETTLE);
  assign read_done       = free && in_desc_read && step == 4'd12 && reads_idle && settle == 5'(READ_SETTLE);
  assign recover         = in_desc_read && copy_good && !recovered;

  // idle and held: an accepted start goes ahead of self-refresh
  // Each waits for a scrub burst in progress, write-backs included.
  logic self_refresh_wanted;
  assign self_refresh_wanted    = stop_request && !start_pending;
  assign leave_for_self_refresh = free && wait_state && self_refresh_wanted && !scrubbing;
  assign leave_for_refresh      = ready && wait_state && refresh_due && !self_refresh_wanted && !scrubbing;
  assign start                  = ready && wait_state && start_pending && !refresh_due && !scrubbing;

  // scrub burst in idle and held, after a refresh, a start or self-refresh
  // The row opens and the 8 reads follow each other. Once their results are
  // in, the burst passes over its words, a write-back where one is due, up
  // to the last such word, and the row closes. The step counts on through
  // the pass and may wrap to 0, so the pass has a flag of its own.
  logic scrub_done_reading;
  assign scrub_done_reading = scrubbing && (step[3] || scrub_passing);

  assign scrub_open  = ready && wait_state && scrub_due && !scrubbing && !refresh_due && !start_pending &&
                       !stop_request;
  assign scrub_read  = wait_state && scrubbing &&
                       ((scrub_reading && step != 4'd7) || (ready && step == 4'd0 && !scrub_passing));
  assign scrub_next  = ready && wait_state && scrub_done_reading && scrub_fix_pending;
  assign scrub_close = ready && wait_state && scrub_done_reading && !scrub_fix_pending;

  // running
  // A write that applies now decides the next one from the column after its
  // own and from the record behind it, so that the writes of a row follow
  // each other in every cycle.
  logic close_old_due;
  logic open_next_due;
  logic row_ready;
  logic continues;
  logic record_now;
  logic record_after;

  assign close_old_due = old_pending && column_from_4;
  assign open_next_due = !next_open && column_from_1000;
  assign row_ready     = row_open && !close_old_due && !open_next_due;
  assign continues     = !(old_pending && column_3) && !(!next_open && column_999) && !last_column;
  assign record_now    = record_held || (rec_valid && !record_spare);
  assign record_after  = first_column ? record_now : (record_spare || (rec_valid && !record_spare));

  assign run_write     = in_run && !stop && ((writing && continues && record_after) ||
                                             (ready && row_ready && record_now));

  // A write that follows another is never at column 0, because the last
  // column does not continue. A first write is at column 0 when the pointer is.
  assign run_record    = in_run && !stop && ((writing && continues && record_after) ||
                                             (ready && row_ready && record_now && !first_column));

  assign run_close     = ready && in_run && stop;
  assign run_open      = ready && in_run && !stop && !row_open;
  assign run_close_old = ready && in_run && !stop && row_open && close_old_due;
  assign run_open_next = ready && in_run && !stop && row_open && !close_old_due && open_next_due;

  // closing, refresh, descriptor write and self-refresh
  assign close_rows         = ready && in_close;
  assign refresh_issue      = ready && in_refresh && refresh_due;
  assign refresh_return     = ready && in_refresh && !refresh_due;
  assign write_open         = ready && in_desc_write && step == 4'd0 && !row_open;
  assign write_descriptor   = ready && in_desc_write && !(step == 4'd0 && !row_open) && step < 4'd12;
  assign write_last         = ready && in_desc_write && step == 4'd11;
  assign write_done         = ready && in_desc_write && !(step == 4'd0 && !row_open) && step >= 4'd12;
  assign self_refresh_issue = ready && in_self_refresh && step == 4'd0;

endmodule
