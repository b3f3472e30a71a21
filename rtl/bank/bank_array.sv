// Reorder bank array
module bank_array
  import eltanin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // parser side
  input  logic [7:0][2:0]       wr_count,
  input  logic [3:0][63:0]      wr_record,
  input  logic [3:0][7:0]       wr_parity,
  input  logic [7:0][47:0]      wm_in,
  input  logic [7:0][5:0]       wm_in_parity,
  input  logic [7:0]            wm_in_valid,
  output logic [7:0][12:0]      bank_free,

  // merge side
  output logic [7:0]            head_valid,
  output logic [7:0][63:0]      head_record,
  output logic [7:0][7:0]       head_parity,
  output logic [7:0][1:0]       head_status,
  output logic [7:0]            next_valid,
  output logic [7:0][63:0]      next_record,
  output logic [7:0][7:0]       next_parity,
  output logic [7:0][1:0]       next_status,
  output logic [7:0]            after_valid,
  output logic [7:0][63:0]      after_record,
  output logic [7:0][7:0]       after_parity,
  output logic [7:0][1:0]       after_status,
  input  logic [7:0]            pop,
  output logic [7:0][47:0]      wm_out,
  output logic [7:0][5:0]       wm_out_parity,
  output logic [7:0]            empty,
  output logic [7:0][12:0]      level,

  output logic [7:0][2:0]       vote_mismatch
);

  // pick the writing core
  // Only one core writes in a cycle. Should two write at once, the records on
  // the bus go to the lowest core and the counts of the others are dropped.
  // Their pointers and free counts stay put, and neither a mark bit nor a gap
  // shows the loss. Every control copy has its own grant, so no grant LUT
  // feeds two copies.
  logic [2:0][7:0]      granted_copy;
  logic [2:0][7:0][2:0] count_copy;

  for (genvar k = 0; k < 3; k++) begin : gen_grant_copy
    bank_array_grant grant (
      .wr_count    (wr_count),
      .granted     (granted_copy[k]),
      .write_count (count_copy[k])
    );
  end

  // check parity into the mark bit, encode and register the records
  // Encode the record as received and fold the mark into the check bits
  // afterwards, which keeps the parity check out of the encoder's path.
  localparam logic [7:0] MARK_COLUMN = 8'h1f;

  logic [3:0][71:0] stage_word;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [63:0] data;
      logic [7:0]  check;
      logic        mark;
      data  = wr_record[j];
      check = secded_encode(wr_record[j]);
      mark  = byte_parity64(wr_record[j]) != wr_parity[j] && !data[56];
      if (mark) begin
        data[56] = 1'b1;
        check    = check ^ MARK_COLUMN;
      end
      stage_word[j] <= {check, data};
    end
  end

  // triplicated write control
  // The low bits of every core's write pointer are kept here as well, so the
  // rotation of the staged records is known without a path from the slices.
  // The records in each register of the write path belong to one core, so
  // their count and core are kept here once rather than in every slice.
  typedef struct packed {
    logic [7:0][1:0] entry;         // write pointer bits 1:0 per core
    logic [1:0]      rotation;      // sub-bank of the first staged record
    logic [2:0]      staged_count;  // records in the staging register
    logic [2:0]      staged_core;
    logic [2:0]      rotated_count; // records in the rotation register
    logic [2:0]      rotated_core;
  } stage_t;

  localparam int STAGE_BITS = $bits(stage_t);

  logic [STAGE_BITS-1:0] stage_q [3];
  logic [STAGE_BITS-1:0] stage_voted [3];
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t                stage;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]            stage_mismatch;

  assign stage = stage_voted[0];

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    stage_t next_copy;
    /* verilator lint_off UNUSEDSIGNAL */
    stage_t voted_copy;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [7:0][1:0] next_entry;
    logic [7:0][1:0] rotation_term;

    assign voted_copy = stage_voted[k];

    for (genvar c = 0; c < 8; c++) begin : gen_entry
      assign next_entry[c]    = voted_copy.entry[c] + count_copy[k][c][1:0];
      assign rotation_term[c] = granted_copy[k][c] ? voted_copy.entry[c] : 2'd0;
    end

    always_comb begin
      next_copy.entry        = next_entry;
      next_copy.rotation     = '0;
      next_copy.staged_count = '0;
      next_copy.staged_core  = '0;
      for (int c = 0; c < 8; c++) begin
        next_copy.rotation     |= rotation_term[c];
        next_copy.staged_count |= count_copy[k][c];
        next_copy.staged_core  |= granted_copy[k][c] ? 3'(c) : 3'd0;
      end
      next_copy.rotated_count = voted_copy.staged_count;
      next_copy.rotated_core  = voted_copy.staged_core;
    end

    tmr_reg #(.WIDTH(STAGE_BITS), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (stage_q[(k + 1) % 3]),
      .copy_b   (stage_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (next_copy),
      .q        (stage_q[k]),
      .voted    (stage_voted[k]),
      .mismatch (stage_mismatch[k])
    );
  end

  // rotate the staged records onto the sub-banks
  // Record j goes to sub-bank (rotation + j) mod 4. The rotated words are
  // registered once here and again in every slice, so that the long routes to
  // the eight slices start at a flip-flop and each slice register drives only
  // its own RAMs.
  logic [3:0][71:0] write_word;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) write_word[s] <= stage_word[2'(s) - stage.rotation];
  end

  // per-core slices
  for (genvar c = 0; c < 8; c++) begin : gen_core
    logic [2:0][2:0] slice_count;
    logic [2:0][2:0] slice_rotate;
    logic [3:0]      slice_pending;
    logic [2:0]      slice_mismatch;

    // give each slice copy the grant and the rotation register count of its own control copy
    for (genvar k = 0; k < 3; k++) begin : gen_count
      /* verilator lint_off UNUSEDSIGNAL */
      stage_t voted_copy;
      /* verilator lint_on UNUSEDSIGNAL */
      assign voted_copy      = stage_voted[k];
      assign slice_count[k]  = count_copy[k][c];
      assign slice_rotate[k] = voted_copy.rotated_core == 3'(c) ? voted_copy.rotated_count : 3'd0;
    end

    // The slice uses the records in flight only in its checks, so synthesis ties them off.
`ifndef SYNTHESIS
    always_comb begin
      slice_pending = '0;
      if (stage.staged_core == 3'(c))  slice_pending += 4'(stage.staged_count);
      if (stage.rotated_core == 3'(c)) slice_pending += 4'(stage.rotated_count);
    end
`else
    assign slice_pending = '0;
`endif

    bank_array_slice slice (
      .clk            (clk),
      .rst            (rst),
      .write_count    (slice_count),
      .rotate_count   (slice_rotate),
      .write_pending  (slice_pending),
      .write_word     (write_word),
      .wm_in          (wm_in[c]),
      .wm_in_parity   (wm_in_parity[c]),
      .wm_in_valid    (wm_in_valid[c]),
      .bank_free      (bank_free[c]),
      .head_valid     (head_valid[c]),
      .head_record    (head_record[c]),
      .head_parity    (head_parity[c]),
      .head_status    (head_status[c]),
      .next_valid     (next_valid[c]),
      .next_record    (next_record[c]),
      .next_parity    (next_parity[c]),
      .next_status    (next_status[c]),
      .after_valid    (after_valid[c]),
      .after_record   (after_record[c]),
      .after_parity   (after_parity[c]),
      .after_status   (after_status[c]),
      .pop            (pop[c]),
      .wm_out         (wm_out[c]),
      .wm_out_parity  (wm_out_parity[c]),
      .empty          (empty[c]),
      .level          (level[c]),
      .vote_mismatch  (slice_mismatch)
    );

    assign vote_mismatch[c] = slice_mismatch | stage_mismatch;
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    logic [7:0] writing;
    for (int c = 0; c < 8; c++) writing[c] = wr_count[c] != 3'd0;
    if (!rst && $countones(writing) > 1)
      $error("bank_array: cores %b write in one cycle", writing);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
