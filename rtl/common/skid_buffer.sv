// Skid buffer
module skid_buffer #(
  parameter int WIDTH = 64,
  localparam int PARITY_WIDTH = (WIDTH + 7) / 8
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic [WIDTH-1:0]        in_data,
  input  logic [PARITY_WIDTH-1:0] in_parity,
  output logic                    in_ready,

  output logic                    out_valid,
  output logic [WIDTH-1:0]        out_data,
  output logic [PARITY_WIDTH-1:0] out_parity,
  input  logic                    out_ready,

  output logic                    empty,
  output logic                    mismatch
);

  // full: the output register holds a word; skid: so does the skid register
  typedef struct packed {
    logic full;
    logic skid;
  } control_t;

  control_t copy_next  [3];
  control_t copy_voted [3];

  // next state of each copy from its own vote
  for (genvar k = 0; k < 3; k++) begin : gen_copy
    always_comb begin
      control_t state;
      state        = copy_voted[k];
      copy_next[k] = state;
      if (!state.full || out_ready) begin
        copy_next[k].full = state.skid || in_valid;
        copy_next[k].skid = 1'b0;
      end else if (in_valid && !state.skid) begin
        copy_next[k].skid = 1'b1;
      end
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_field #(.WIDTH($bits(control_t))) control (
    .clk        (clk),
    .rst        (rst),
    .copy_next  (copy_next),
    .copy_voted (copy_voted),
    .value      (),
    .mismatch   (mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // data registers, parity carried as it came in
  // They load whenever they are free, whether or not a word is offered, so
  // that in_valid stays out of their enables. Copy 0's vote steers them.
  control_t                current;
  logic [WIDTH-1:0]        skid_data;
  logic [PARITY_WIDTH-1:0] skid_parity;

  assign current = copy_voted[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      skid_data   <= '0;
      skid_parity <= '0;
      out_data    <= '0;
      out_parity  <= '0;
    end else begin
      if (current.full && !out_ready && !current.skid) begin
        skid_data   <= in_data;
        skid_parity <= in_parity;
      end
      if (!current.full || out_ready) begin
        out_data   <= current.skid ? skid_data : in_data;
        out_parity <= current.skid ? skid_parity : in_parity;
      end
    end
  end

  assign in_ready  = !current.skid;
  assign out_valid = current.full;
  assign empty     = !current.full;

endmodule
