// SDRAM capture branch decisions
module sdram_capture_decide #(
  parameter int HOLD_SETTLE = 16,
  parameter int READ_SETTLE = 3,
  parameter int INIT_WAIT   = 10000,
  parameter int T_RP        = 3,
  parameter int T_RCD       = 3,
  parameter int T_RFC       = 7,
  parameter int T_WR        = 2,
  parameter int T_MRD       = 2,
  parameter int T_XSR       = 8
) (
  input  logic [12:0] state,          // one-hot, indexed by the state codes
  input  logic       timer_zero,
  input  logic [4:0] settle,
  input  logic       refresh_due,
  input  logic       refresh_count,
  input  logic [3:0] step,
  input  logic       row_open,
  input  logic       next_open,
  input  logic       old_pending,
  input  logic       first_column,
  input  logic       column_from_4,
  input  logic       column_from_1000,
  input  logic       last_column,
  input  logic       recovered,
  input  logic       close_for_refresh,
  input  logic       self_refresh_after,
  input  logic       descriptor_running,
  input  logic       descriptor_clear,
  input  logic       self_refresh_request,
  input  logic       hold_request,
  input  logic       arm,
  input  logic       auto_start,
  input  logic       rec_valid,
  input  logic       reads_idle,
  input  logic       copy_good,

  output logic       in_run,
  output logic       refresh_running,
  output logic       wait_state,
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
  output logic       run_close,
  output logic       run_open,
  output logic       run_close_old,
  output logic       run_open_next,
  output logic       run_write,
  output logic       run_record,
  output logic       run_last_column,
  output logic       close_rows,
  output logic       refresh_issue,
  output logic       write_open,
  output logic       write_descriptor,
  output logic       write_done,
  output logic       self_refresh_issue,

  output logic [12:0] next_state,
  output logic        timer_load,
  output logic [13:0] timer_value,
  output logic        step_clear,
  output logic        step_count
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
  logic in_close;
  logic in_refresh;
  logic in_desc_write;
  logic in_hold;
  logic in_self_refresh;
  logic in_unknown;
  logic refresh_return;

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
  assign in_unknown        = state == '0;
  assign refresh_running   = !(in_init_wait || in_init_cke || in_init_precharge || in_init_refresh || in_init_mode ||
                               in_self_refresh || in_unknown);

  // start-up
  assign init_settle          = in_init_wait && timer_zero && settle == 5'd0;
  assign init_done            = in_init_wait && timer_zero && settle != 5'd0;
  assign init_precharge       = in_init_cke && timer_zero;
  assign init_refresh         = in_init_precharge && timer_zero;
  assign init_refresh_again   = in_init_refresh && timer_zero && !refresh_count;
  assign init_mode            = in_init_refresh && timer_zero && refresh_count;
  assign init_open_descriptor = in_init_mode && timer_zero;

  // descriptor read: copy 0, then copies 1 and 2 if copy 0 is bad
  assign read_descriptor = in_desc_read && timer_zero && step < 4'd12;
  assign read_settle     = in_desc_read && step == 4'd12 && reads_idle && settle != 5'(READ_SETTLE);
  assign read_done       = in_desc_read && step == 4'd12 && reads_idle && settle == 5'(READ_SETTLE);
  assign recover         = in_desc_read && copy_good && !recovered;

  // idle and held
  assign wait_state             = in_idle || in_hold;
  assign leave_for_self_refresh = wait_state && self_refresh_request;
  assign leave_for_refresh      = wait_state && !self_refresh_request && refresh_due && timer_zero;
  assign start                  = !self_refresh_request && !refresh_due && timer_zero &&
                                  ((in_idle && (arm || auto_start)) || (in_hold && arm));

  // running
  logic run_stop;
  logic close_old_due;
  logic open_next_due;

  assign run_stop        = self_refresh_request || refresh_due || (hold_request && settle >= 5'(HOLD_SETTLE));
  assign close_old_due   = old_pending && column_from_4;
  assign open_next_due   = !next_open && column_from_1000;
  assign run_close       = in_run && timer_zero && run_stop;
  assign run_open        = in_run && timer_zero && !run_stop && !row_open;
  assign run_close_old   = in_run && timer_zero && !run_stop && row_open && close_old_due;
  assign run_open_next   = in_run && timer_zero && !run_stop && row_open && !close_old_due && open_next_due;
  assign run_write       = in_run && timer_zero && !run_stop && row_open && !close_old_due && !open_next_due &&
                           rec_valid;
  assign run_record      = run_write && !first_column;
  assign run_last_column = run_write && last_column;

  // closing, refresh, descriptor write and self-refresh
  assign close_rows         = in_close && timer_zero;
  assign refresh_issue      = in_refresh && timer_zero && refresh_due;
  assign refresh_return     = in_refresh && timer_zero && !refresh_due;
  assign write_open         = in_desc_write && timer_zero && step == 4'd0 && !row_open;
  assign write_descriptor   = in_desc_write && timer_zero && !(step == 4'd0 && !row_open) && step < 4'd12;
  assign write_done         = in_desc_write && timer_zero && !(step == 4'd0 && !row_open) && step >= 4'd12;
  assign self_refresh_issue = in_self_refresh && timer_zero && step == 4'd0;

  // next state
  // The transitions exclude each other, so the next state is the present one
  // when none is taken, or else the OR of the targets of the one taken.
  logic [12:0] after_descriptor;
  logic [12:0] after_refresh;
  logic [12:0] target;
  logic        leave;

  function automatic logic [12:0] only(input logic [3:0] code);
    return 13'(1) << code;
  endfunction

  assign after_descriptor = self_refresh_after ? only(S_SELF_REFRESH)
                          : descriptor_running ? only(S_RUN) : only(S_HOLD);
  assign after_refresh    = descriptor_running ? only(S_RUN) : descriptor_clear ? only(S_IDLE) : only(S_HOLD);

  assign leave  = run_close || leave_for_self_refresh || leave_for_refresh || start || in_unknown || init_done ||
                  init_precharge || init_refresh || init_mode || init_open_descriptor || read_done || close_rows ||
                  refresh_return || write_done;
  assign target = ({13{run_close || leave_for_self_refresh || leave_for_refresh || start}} & only(S_CLOSE))
                | ({13{in_unknown}}           & only(S_INIT_WAIT))
                | ({13{init_done}}            & only(S_INIT_CKE))
                | ({13{init_precharge}}       & only(S_INIT_PRECHARGE))
                | ({13{init_refresh}}         & only(S_INIT_REFRESH))
                | ({13{init_mode}}            & only(S_INIT_MODE))
                | ({13{init_open_descriptor}} & only(S_DESC_READ))
                | ({13{read_done}}            & (recovered ? only(S_HOLD) : only(S_IDLE)))
                | ({13{close_rows}}           & (close_for_refresh ? only(S_REFRESH) : only(S_DESC_WRITE)))
                | ({13{refresh_return}}       & after_refresh)
                | ({13{write_done}}           & after_descriptor);
  assign next_state = leave ? target : state;

  // command timer loads, every value above zero
  // The decisions exclude each other, so the value is an OR of the loads.
  assign timer_load  = run_last_column || run_close || run_open || init_open_descriptor || write_open ||
                       init_precharge || read_done || close_rows || write_done || init_refresh ||
                       init_refresh_again || refresh_issue || (write_descriptor && step == 4'd11) ||
                       init_settle || init_done || init_mode;
  assign timer_value = ({14{run_last_column}}                                     & 14'(T_WR - 1))
                     | ({14{run_close}}                                           & 14'd5)
                     | ({14{run_open || init_open_descriptor || write_open}}      & 14'(T_RCD - 1))
                     | ({14{init_precharge || read_done || close_rows || write_done}} & 14'(T_RP - 1))
                     | ({14{init_refresh || init_refresh_again || refresh_issue}} & 14'(T_RFC - 1))
                     | ({14{write_descriptor && step == 4'd11}}                   & 14'(T_WR))
                     | ({14{init_settle}}                                         & 14'(INIT_WAIT))
                     | ({14{init_done}}                                           & 14'(T_XSR))
                     | ({14{init_mode}}                                           & 14'(T_MRD - 1));

  // descriptor word index
  assign step_clear = init_open_descriptor || read_done || write_done || (close_rows && !close_for_refresh);
  assign step_count = read_descriptor || write_descriptor;

endmodule
