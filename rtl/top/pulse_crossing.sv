// Pulse crossing through a toggle
module pulse_crossing (
  input  logic source_clk,
  input  logic source_rst,
  input  logic pulse_in,
  input  logic target_clk,
  input  logic target_rst,
  output logic pulse_out
);

  logic       toggle;
  logic [2:0] toggle_seen;
  logic       toggle_voted;
  logic       last_seen;
  logic [1:0] settle;
  logic       settled;

  /* verilator lint_off PINCONNECTEMPTY */

  // flip the toggle on each source pulse
  tmr_field #(.WIDTH(1)) source_toggle (
    .clk      (source_clk),
    .rst      (source_rst),
    .next     (toggle ^ pulse_in),
    .value    (toggle),
    .mismatch ()
  );

  // synchronize three copies and vote them
  for (genvar k = 0; k < 3; k++) begin : gen_sync
    sync_bits #(.WIDTH(1)) toggle_sync (
      .clk (target_clk),
      .rst (target_rst),
      .d   (toggle),
      .q   (toggle_seen[k])
    );
  end

  tmr_vote #(.WIDTH(1)) toggle_vote (
    .a     (toggle_seen[0]),
    .b     (toggle_seen[1]),
    .c     (toggle_seen[2]),
    .voted (toggle_voted)
  );

  tmr_field #(.WIDTH(1)) target_last (
    .clk      (target_clk),
    .rst      (target_rst),
    .next     (toggle_voted),
    .value    (last_seen),
    .mismatch ()
  );

  // count the synchronizer refill after a target reset
  // The synchronizers restart at zero while the source toggle keeps its
  // level, so the first two samples after a reset of the target alone would
  // read as a pulse. Pulses stay masked until the reference has caught up.
  tmr_field #(.WIDTH(2)) target_settle (
    .clk      (target_clk),
    .rst      (target_rst),
    .next     (settled ? settle : settle + 2'd1),
    .value    (settle),
    .mismatch ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign settled   = settle == 2'd3;
  assign pulse_out = settled && (toggle_voted ^ last_seen);

endmodule
