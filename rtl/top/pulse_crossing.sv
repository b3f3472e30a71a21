// Pulse crossing through a toggle
module pulse_crossing (
  input  logic source_clk,
  input  logic source_rst,
  input  logic pulse_in,
  input  logic target_clk,
  input  logic target_rst,
  output logic pulse_out
);

  logic [0:0] toggle_next  [3];
  logic [0:0] toggle_voted [3];
  logic [2:0] toggle_seen;
  logic [0:0] seen_voted   [3];
  logic [0:0] last_voted   [3];

  // reset the toggle pair as one unit
  // Either domain's reset clears both toggles at once, and each side leaves
  // reset through its own synchronizer once both domains have, so a reset of
  // one side alone can neither make a pulse nor leave a stale toggle behind.
  // A pulse taken while either side is in reset is dropped.
  logic pair_rst;
  logic source_pair_rst;
  logic target_pair_rst;

  assign pair_rst = source_rst || target_rst;

  reset_sync source_reset (.clk(source_clk), .rst_in(pair_rst), .rst_out(source_pair_rst));
  reset_sync target_reset (.clk(target_clk), .rst_in(pair_rst), .rst_out(target_pair_rst));

  /* verilator lint_off PINCONNECTEMPTY */

  // flip the toggle on each source pulse
  for (genvar k = 0; k < 3; k++) begin : gen_toggle
    assign toggle_next[k] = toggle_voted[k] ^ pulse_in;
  end

  tmr_field #(.WIDTH(1)) source_toggle (
    .clk        (source_clk),
    .rst        (source_pair_rst),
    .copy_next  (toggle_next),
    .copy_voted (toggle_voted),
    .value      (),
    .mismatch   ()
  );

  // synchronize three copies and vote them once per target copy
  for (genvar k = 0; k < 3; k++) begin : gen_sync
    sync_bits #(.WIDTH(1)) toggle_sync (
      .clk (target_clk),
      .rst (target_pair_rst),
      .d   (toggle_voted[k]),
      .q   (toggle_seen[k])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : gen_vote
    tmr_vote #(.WIDTH(1)) toggle_vote (
      .a     (toggle_seen[0]),
      .b     (toggle_seen[1]),
      .c     (toggle_seen[2]),
      .voted (seen_voted[k])
    );
  end

  tmr_field #(.WIDTH(1)) target_last (
    .clk        (target_clk),
    .rst        (target_pair_rst),
    .copy_next  (seen_voted),
    .copy_voted (last_voted),
    .value      (),
    .mismatch   ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign pulse_out = seen_voted[0][0] ^ last_voted[0][0];

endmodule
