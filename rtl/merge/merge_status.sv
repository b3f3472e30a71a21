// Timestamp merge status counters, one copy
(* keep_hierarchy *)
module merge_status
  import merge_pkg::*;
(
  input  status_t    current,
  /* verilator lint_off UNUSEDSIGNAL */
  input  choice_t    choice,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       epoch_now,
  input  logic       reread,
  input  logic       reload,
  input  logic       mismatch,
  input  logic       capture_start,
  output status_t    next
);

  function automatic logic [15:0] saturate_increment(input logic [15:0] value);
    return value + 16'(~&value);
  endfunction

  // One incrementer serves the discard counters, because a cycle discards
  // at most one record.
  logic [15:0] discard_chosen;
  logic        discarding;

  always_comb begin
    discard_chosen = '0;
    for (int j = 0; j < STREAMS; j++)
      discard_chosen |= current.discard[j] & {16{choice.stream[j]}};
  end

  assign discarding = !reread && choice.action == ACT_DISCARD;

  always_comb begin
    next = current;
    if (mismatch) next.mismatch = saturate_increment(current.mismatch);
    next.reload_seen = reload;
    if (current.reload_seen) next.reload = saturate_increment(current.reload);
    if (epoch_now) next.epoch_next = current.epoch_next + 16'd1;
    for (int j = 0; j < STREAMS; j++)
      if (choice.stream[j] && discarding) next.discard[j] = saturate_increment(discard_chosen);

    if (capture_start) begin
      next.discard = '0;
      next.epoch_next = 16'd1;
    end
  end

endmodule
