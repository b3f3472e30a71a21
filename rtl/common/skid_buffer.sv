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
  // that in_valid stays out of their enables. Each third of them follows a
  // different copy's vote, which splits the load enable into three nets.
  localparam int BITS = WIDTH + PARITY_WIDTH;

  logic [BITS-1:0] incoming;
  logic [BITS-1:0] skid_word;
  logic [BITS-1:0] out_word;

  assign incoming = {in_parity, in_data};

  for (genvar k = 0; k < 3; k++) begin : gen_third
    localparam int LOW  = k * BITS / 3;
    localparam int HIGH = (k + 1) * BITS / 3 - 1;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        skid_word[HIGH:LOW] <= '0;
        out_word[HIGH:LOW]  <= '0;
      end else begin
        if (copy_voted[k].full && !out_ready && !copy_voted[k].skid)
          skid_word[HIGH:LOW] <= incoming[HIGH:LOW];
        if (!copy_voted[k].full || out_ready)
          out_word[HIGH:LOW] <= copy_voted[k].skid ? skid_word[HIGH:LOW] : incoming[HIGH:LOW];
      end
    end
  end

  assign {out_parity, out_data} = out_word;

  control_t current;
  assign current = copy_voted[0];

  assign in_ready  = !current.skid;
  assign out_valid = current.full;
  assign empty     = !current.full;

endmodule
