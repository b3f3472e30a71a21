// Timestamp merge stall timers, one copy
(* keep_hierarchy *)
module merge_stall
  import merge_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  stall_t          current,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]      mode,
  input  logic [7:0][1:0] state,
  input  logic [7:0]      watermark_moved,
  input  logic [15:0]     stall_limit,
  output stall_t          next
);

  logic [15:0] stall_last;

  // Count down from one below the limit, so that the stall is a test for
  // zero and not a compare with the limit in every stream.
  assign stall_last = stall_limit - 16'd1;

  always_comb begin
    for (int j = 0; j < STREAMS; j++) begin
      if ((mode == MODE_RUN || mode == MODE_DRAIN) && state[j] == STREAM_LIVE && !watermark_moved[j]) begin
        next.left[j]    = current.left[j] - 16'(|current.left[j]);
        next.stalled[j] = stall_limit != '0 && current.left[j] == '0;
      end else begin
        next.left[j]    = stall_last;
        next.stalled[j] = 1'b0;
      end
    end
  end

endmodule
