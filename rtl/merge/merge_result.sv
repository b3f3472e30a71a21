// Timestamp merge compare results, one copy
(* keep_hierarchy *)
module merge_result
  import merge_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  compare_t compare,
  /* verilator lint_on UNUSEDSIGNAL */
  output matrix_t  matrix
);

  function automatic logic pick(input order_t order, input logic less);
    return order.use_less ? less : order.forced;
  endfunction

  // Finish one stream's flags from its terms. A record below the release key
  // becomes a discard here.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bound_flags_t finish(input bound_terms_t terms);
    bound_flags_t flags;
    flags.action = terms.record_below ? ACT_DISCARD : terms.action;
    flags.sound  = !terms.checked || terms.passed;
    flags.raised = terms.raisable && terms.below;
    return flags;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // finish the pair comparisons
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      matrix.first_now[p]     = pick(compare.first_now[p], compare.less_now[p]);
      matrix.second_now[p]    = pick(compare.second_now[p], !compare.less_now[p]);
      matrix.first_a_next[p]  = pick(compare.first_a_next[p], compare.less_a_next[p]);
      matrix.second_a_next[p] = pick(compare.second_a_next[p], !compare.less_a_next[p]);
      matrix.first_b_next[p]  = pick(compare.first_b_next[p], compare.less_b_next[p]);
      matrix.second_b_next[p] = pick(compare.second_b_next[p], !compare.less_b_next[p]);
    end
    for (int j = 0; j < STREAMS; j++) begin
      matrix.now[j]         = finish(compare.now[j]);
      matrix.next[j]        = finish(compare.next[j]);
      matrix.probe_below[j] = compare.now[j].probe && compare.now[j].below;
    end
  end

endmodule
