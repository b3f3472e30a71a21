// Timestamp merge decisions for the datapath, one copy
module merge_effect
  import eltanin_pkg::*;
  import merge_pkg::*;
(
  input  logic [7:0]      choice,
  input  logic [7:0]      candidate,
  input  logic [7:0]      release_now,
  input  logic [7:0]      discard,
  input  logic [7:0]      consume,
  input  logic            epoch_now,
  input  logic            join_closing,
  input  logic [7:0][1:0] state,
  input  logic [7:0][3:0] kind,
  input  logic [7:0][3:0] record_kind,
  output decision_t       decision
);

  always_comb begin
    decision           = '0;
    decision.choice    = choice;
    decision.candidate = candidate;
    decision.released  = release_now;
    decision.epoch     = epoch_now;
    decision.drop      = discard | consume;
    for (int i = 0; i < STREAMS; i++) begin
      decision.pop[i] = discard[i] || consume[i] ||
                        (release_now[i] && kind[i] inside {BOUND_RECORD, BOUND_BAD_WORD});
      decision.close_at_key[i] = release_now[i] &&
        (kind[i] inside {BOUND_STALL, BOUND_BAD_WORD} ||
         (kind[i] == BOUND_RECORD && record_kind[i] == KIND_OPEN_GAP));
      decision.close_at_release[i] = join_closing && state[i] == STREAM_WAIT_JOIN;
    end
  end

endmodule
