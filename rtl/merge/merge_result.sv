// Timestamp merge compare results, one copy
(* keep_hierarchy *)
module merge_result
  import merge_pkg::*;
(
  input  compare_t   compare,
  input  logic [7:0] popped,
  output matrix_t    matrix
);

  // Shift every result by this copy's own pop of the compare cycle. The
  // compares read the bank slots as they stand, so a stream popped in that
  // cycle has moved on by one entry when the results are read.
  always_comb begin
    for (int a = 0; a < STREAMS; a++) begin
      for (int b = a + 1; b < STREAMS; b++) begin
        int p;
        p = pair_index(a, b);
        matrix.first_now[p]     = popped[a] ? compare.first_now[p].popped     : compare.first_now[p].stayed;
        matrix.second_now[p]    = popped[a] ? compare.second_now[p].popped    : compare.second_now[p].stayed;
        matrix.first_a_next[p]  = popped[a] ? compare.first_a_next[p].popped  : compare.first_a_next[p].stayed;
        matrix.second_a_next[p] = popped[a] ? compare.second_a_next[p].popped : compare.second_a_next[p].stayed;
        matrix.first_b_next[p]  = popped[a] ? compare.first_b_next[p].popped  : compare.first_b_next[p].stayed;
        matrix.second_b_next[p] = popped[a] ? compare.second_b_next[p].popped : compare.second_b_next[p].stayed;
      end
    end
    for (int j = 0; j < STREAMS; j++) begin
      matrix.now[j]         = popped[j] ? compare.flags[j][1] : compare.flags[j][0];
      matrix.next[j]        = popped[j] ? compare.flags[j][2] : compare.flags[j][1];
      matrix.probe[j]       = popped[j] ? compare.probe[j][1] : compare.probe[j][0];
      matrix.probe_below[j] = popped[j] ? compare.probe_below[j][1] : compare.probe_below[j][0];
    end
  end

endmodule
