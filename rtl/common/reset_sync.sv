// Reset synchronizer
module reset_sync #(
  parameter int STAGES   = 3,
  parameter bit VOTED    = 1'b0,
  parameter int REQUESTS = 1
) (
  input  logic                clk,
  input  logic                rst_in = 1'b0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          locked = 2'b11,
  input  logic [REQUESTS-1:0] request = '0,
  input  logic                ready = 1'b1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                rst_out
);

  // Every domain reset takes three chains voted at the output, so that an
  // upset in one chain neither asserts nor releases it. Each chain works out
  // its own set condition from the raw inputs, because a logic cell that set
  // two chains would be a single point of failure again.
  if (VOTED) begin : gen_voted
    logic [2:0] chain_out;

    for (genvar k = 0; k < 3; k++) begin : gen_copy
      reset_sync_chain #(.STAGES(STAGES), .REQUESTS(REQUESTS)) chain (
        .clk     (clk),
        .rst_in  (rst_in),
        .locked  (locked),
        .request (request),
        .ready   (ready),
        .copy_a  (chain_out[(k + 1) % 3]),
        .copy_b  (chain_out[(k + 2) % 3]),
        .last    (chain_out[k])
      );
    end

    assign rst_out = (chain_out[0] & chain_out[1]) | (chain_out[0] & chain_out[2]) |
                     (chain_out[1] & chain_out[2]);
  end else begin : gen_single
    // assert at once, release after STAGES clean edges
    (* async_reg = "true" *) logic [STAGES-1:0] stage;

    always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) stage <= '1;
      else        stage <= {stage[STAGES-2:0], 1'b0};
    end

    assign rst_out = stage[STAGES-1];
  end

endmodule

/* verilator lint_off DECLFILENAME */

// One chain of the voted synchronizer
(* keep_hierarchy *)
module reset_sync_chain #(
  parameter int STAGES   = 3,
  parameter int REQUESTS = 1
) (
  input  logic                clk,
  input  logic                rst_in,
  input  logic [1:0]          locked,
  input  logic [REQUESTS-1:0] request,
  input  logic                ready,
  input  logic                copy_a,
  input  logic                copy_b,
  output logic                last
);

  // A request asserts the reset once ready is high and holds it while the
  // domain is in reset, whatever ready does then. The domain's state is this
  // chain's own vote of the three chains.
  logic in_reset;
  logic set;

  assign in_reset = (last & copy_a) | (last & copy_b) | (copy_a & copy_b);
  assign set      = rst_in || !(&locked) || (|request && (ready || in_reset));

  (* async_reg = "true" *) logic [STAGES-1:0] stage;

  always_ff @(posedge clk or posedge set) begin
    if (set) stage <= '1;
    else     stage <= {stage[STAGES-2:0], 1'b0};
  end

  assign last = stage[STAGES-1];

endmodule

/* verilator lint_on DECLFILENAME */
