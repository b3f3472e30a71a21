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

  // compare with the present count, one below the limit, beside the increment
  assign stall_last = stall_limit - 16'd1;

  always_comb begin
    for (int j = 0; j < STREAMS; j++) begin
      if ((mode == MODE_RUN || mode == MODE_DRAIN) && state[j] == STREAM_LIVE && !watermark_moved[j]) begin
        next.count[j]   = current.count[j] + 16'(~&current.count[j]);
        next.stalled[j] = stall_limit != '0 && current.count[j] >= stall_last;
      end else begin
        next.count[j]   = '0;
        next.stalled[j] = 1'b0;
      end
    end
  end

endmodule
