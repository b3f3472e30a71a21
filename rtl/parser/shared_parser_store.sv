// Per-core context store copy

// Three instances (copy0..copy2) hold triplicated state, each in its own
// hierarchy so that synthesis keeps them apart. An entry is rewritten with the
// voted value whenever its core is used, which scrubs an upset copy. Without a
// reset the entries are a small distributed RAM; the user logic must then not
// depend on an entry before its core writes it.
(* keep_hierarchy *)
module shared_parser_store #(
  parameter int WIDTH = 1,
  parameter int ENTRIES = 8,
  parameter bit RESET = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       write,
  input  logic [$clog2(ENTRIES)-1:0] write_index,
  input  logic [WIDTH-1:0]           write_value,
  input  logic [$clog2(ENTRIES)-1:0] read_index,
  output logic [WIDTH-1:0]           read_value
);

  if (RESET) begin : gen_registers
    logic [ENTRIES-1:0][WIDTH-1:0] entry;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        entry <= {ENTRIES{RESET_VALUE}};
      end else if (write) begin
        entry[write_index] <= write_value;
      end
    end

    assign read_value = entry[read_index];
  end else begin : gen_memory
    logic [WIDTH-1:0] entry [ENTRIES];

    // start from the reset value, which the bitstream loads
    initial for (int e = 0; e < ENTRIES; e++) entry[e] = RESET_VALUE;

    always_ff @(posedge clk) begin
      if (write) entry[write_index] <= write_value;
    end

    assign read_value = entry[read_index];

    logic unused;
    assign unused = rst;
  end

endmodule
