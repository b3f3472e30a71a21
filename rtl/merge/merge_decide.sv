// Timestamp merge release decision, one copy
module merge_decide
  import merge_pkg::*;
(
  input  logic [7:0][7:0] beat,
  input  logic [7:0]      fast_done,
  input  logic [7:0]      popped,
  input  logic [7:0][3:0] kind,
  input  logic [7:0]      stay,
  input  logic [7:0]      rise,
  input  logic [7:0]      same_upper,
  input  logic [7:0]      head_present,
  input  logic            timebase_due,
  input  logic            allow,
  input  logic [7:0]      fast,
  output logic [7:0]      choice,
  output logic [7:0]      candidate,
  output logic [7:0]      timebase,
  output logic [7:0]      release_now,
  output logic [7:0]      fast_release
);

  logic [7:0] fresh;
  logic [7:0] keep;
  logic [7:0] ready;
  logic [7:0] win;

  // A bound is fresh when its matrix row was computed from its present
  // value, and kept when it has not dropped below that value since.
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      fresh[i] = fast_done[i] || (!popped[i] && stay[i]);
      keep[i]  = fast_done[i] || (!popped[i] && (stay[i] || rise[i]));
      ready[i] = is_releasable(kind[i]) &&
                 (head_present[i] || !(kind[i] inside {BOUND_RECORD, BOUND_BAD_WORD}));
    end
  end

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      win[i] = 1'b1;
      for (int j = 0; j < STREAMS; j++)
        if (j != i) win[i] &= beat[i][j] && keep[j];
      choice[i]       = win[i] && ready[i] && fresh[i];
      candidate[i]    = allow && choice[i];
      timebase[i]     = candidate[i] && (timebase_due || !same_upper[i]);
      release_now[i]  = candidate[i] && !(timebase_due || !same_upper[i]);
      fast_release[i] = release_now[i] && fast[i];
    end
  end

endmodule
