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
  logic [1:0] settle_next  [3];
  logic [1:0] settle_voted [3];
  logic       settled;

  /* verilator lint_off PINCONNECTEMPTY */

  // flip the toggle on each source pulse
  for (genvar k = 0; k < 3; k++) begin : gen_toggle
    assign toggle_next[k] = toggle_voted[k] ^ pulse_in;
  end

  tmr_field #(.WIDTH(1)) source_toggle (
    .clk        (source_clk),
    .rst        (source_rst),
    .copy_next  (toggle_next),
    .copy_voted (toggle_voted),
    .value      (),
    .mismatch   ()
  );

  // synchronize three copies and vote them once per target copy
  for (genvar k = 0; k < 3; k++) begin : gen_sync
    sync_bits #(.WIDTH(1)) toggle_sync (
      .clk (target_clk),
      .rst (target_rst),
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
    .rst        (target_rst),
    .copy_next  (seen_voted),
    .copy_voted (last_voted),
    .value      (),
    .mismatch   ()
  );

  // count the synchronizer refill after a target reset
  // The synchronizers restart at zero while the source toggle keeps its
  // level, so the first two samples after a reset of the target alone would
  // read as a pulse. Pulses stay masked until the reference has caught up.
  for (genvar k = 0; k < 3; k++) begin : gen_settle
    assign settle_next[k] = settle_voted[k] == 2'd3 ? settle_voted[k] : settle_voted[k] + 2'd1;
  end

  tmr_field #(.WIDTH(2)) target_settle (
    .clk        (target_clk),
    .rst        (target_rst),
    .copy_next  (settle_next),
    .copy_voted (settle_voted),
    .value      (),
    .mismatch   ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign settled   = settle_voted[0] == 2'd3;
  assign pulse_out = settled && (seen_voted[0][0] ^ last_voted[0][0]);

endmodule
