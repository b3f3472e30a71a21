// Per-core store copy with voter

// One copy of a triplicated per-core store held in distributed RAM. Instantiate
// three times (gen_copy[k] or copyK), each in its own hierarchy instance. The
// copy reads the other two copies' entries at the same index and votes them
// beside its own entry, as tmr_reg does, so that each copy's next value can be
// computed from its own vote. The entries have no reset, so the user logic must
// not depend on an entry before its core writes it.
(* keep_hierarchy *)
module shared_parser_store_copy #(
  parameter int WIDTH = 1,
  parameter int ENTRIES = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit REPORT_MISMATCH = 1'b1
) (
  input  logic                       clk,
  input  logic                       write,
  input  logic [$clog2(ENTRIES)-1:0] write_index,
  input  logic [WIDTH-1:0]           next,
  input  logic [$clog2(ENTRIES)-1:0] read_index,
  input  logic [WIDTH-1:0]           copy_a,
  input  logic [WIDTH-1:0]           copy_b,
  output logic [WIDTH-1:0]           q,
  output logic [WIDTH-1:0]           voted,
  output logic                       mismatch
);

  logic [WIDTH-1:0] entry [ENTRIES];

  // start from the reset value, which the bitstream loads
  initial for (int e = 0; e < ENTRIES; e++) entry[e] = RESET_VALUE;

  always_ff @(posedge clk) begin
    if (write) entry[write_index] <= next;
  end

  assign q     = entry[read_index];
  assign voted = (q & copy_a) | (q & copy_b) | (copy_a & copy_b);

  if (REPORT_MISMATCH) begin : gen_report
    assign mismatch = |((q ^ copy_a) | (q ^ copy_b));
  end else begin : gen_quiet
    assign mismatch = 1'b0;
  end

endmodule
