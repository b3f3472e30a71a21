// Netlist check cases for shared next-state logic

// One next value for all three copies, as the check must refuse
module tmr_shared_next (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  input  logic [2:0] core,
  output logic [3:0] count,
  output logic [3:0] stored,
  output logic [3:0] held,
  output logic [3:0] relayed,
  output logic       mismatch
);

  logic [3:0] copy_q     [3];
  logic [3:0] copy_voted [3];
  logic [2:0] copy_mismatch;
  logic [3:0] next;
  logic [3:0] store_value;
  logic [3:0] store_read [3];
  logic [3:0] held_next;
  logic [3:0] held_q     [3];
  logic [3:0] held_voted [3];
  logic [2:0] held_mismatch;
  logic [3:0] relay_next;
  logic [3:0] relay_q     [3];
  logic [3:0] relay_voted [3];
  logic [2:0] relay_mismatch;

  assign next        = copy_voted[0] + 4'(step);
  assign store_value = copy_voted[0] ^ {core, step};
  assign held_next   = held_voted[0] + 4'd1;
  assign relay_next  = relay_voted[0] - 4'(step);

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    tmr_reg #(.WIDTH(4), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (copy_q[(k + 1) % 3]),
      .copy_b   (copy_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (next),
      .q        (copy_q[k]),
      .voted    (copy_voted[k]),
      .mismatch (copy_mismatch[k])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy_store
    shared_parser_store #(.WIDTH(4), .ENTRIES(8)) copy (
      .clk         (clk),
      .rst         (rst),
      .write       (step),
      .write_index (core),
      .write_value (store_value),
      .read_index  (core),
      .read_value  (store_read[k])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy_held
    shared_parser_store_copy #(.WIDTH(4), .ENTRIES(8), .REPORT_MISMATCH(k == 0)) copy (
      .clk         (clk),
      .write       (step),
      .write_index (core),
      .next        (held_next),
      .read_index  (core),
      .copy_a      (held_q[(k + 1) % 3]),
      .copy_b      (held_q[(k + 2) % 3]),
      .q           (held_q[k]),
      .voted       (held_voted[k]),
      .mismatch    (held_mismatch[k])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy_relay
    logic [3:0] relayed_next;

    tmr_relay relay (
      .shared (relay_next),
      .own    (relayed_next)
    );

    tmr_reg #(.WIDTH(4), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (relay_q[(k + 1) % 3]),
      .copy_b   (relay_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (relayed_next),
      .q        (relay_q[k]),
      .voted    (relay_voted[k]),
      .mismatch (relay_mismatch[k])
    );
  end

  assign count    = copy_voted[0];
  assign stored   = (store_read[0] & store_read[1]) | (store_read[0] & store_read[2]) |
                    (store_read[1] & store_read[2]);
  assign held     = held_voted[0];
  assign relayed  = relay_voted[0];
  assign mismatch = |{copy_mismatch, held_mismatch, relay_mismatch};

endmodule

// Each copy computes its own next value from its own vote
module tmr_own_next (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  input  logic [2:0] core,
  output logic [3:0] count,
  output logic [3:0] stored,
  output logic [3:0] held,
  output logic [3:0] relayed,
  output logic       mismatch
);

  logic [3:0] copy_q     [3];
  logic [3:0] copy_voted [3];
  logic [2:0] copy_mismatch;
  logic [3:0] next       [3];
  logic [3:0] store_value [3];
  logic [3:0] store_read [3];
  logic [3:0] held_next  [3];
  logic [3:0] held_q     [3];
  logic [3:0] held_voted [3];
  logic [2:0] held_mismatch;
  logic [3:0] relay_q     [3];
  logic [3:0] relay_voted [3];
  logic [2:0] relay_mismatch;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    assign next[k]        = copy_voted[k] + 4'(step);
    assign store_value[k] = copy_voted[k] ^ {core, step};

    tmr_reg #(.WIDTH(4), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (copy_q[(k + 1) % 3]),
      .copy_b   (copy_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (next[k]),
      .q        (copy_q[k]),
      .voted    (copy_voted[k]),
      .mismatch (copy_mismatch[k])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy_store
    shared_parser_store #(.WIDTH(4), .ENTRIES(8)) copy (
      .clk         (clk),
      .rst         (rst),
      .write       (step),
      .write_index (core),
      .write_value (store_value[k]),
      .read_index  (core),
      .read_value  (store_read[k])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : gen_held_next
    assign held_next[k] = held_voted[k] + 4'd1;
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy_held
    shared_parser_store_copy #(.WIDTH(4), .ENTRIES(8), .REPORT_MISMATCH(k == 0)) copy (
      .clk         (clk),
      .write       (step),
      .write_index (core),
      .next        (held_next[k]),
      .read_index  (core),
      .copy_a      (held_q[(k + 1) % 3]),
      .copy_b      (held_q[(k + 2) % 3]),
      .q           (held_q[k]),
      .voted       (held_voted[k]),
      .mismatch    (held_mismatch[k])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : gen_copy_relay
    logic [3:0] relay_next;

    tmr_relay relay (
      .shared (relay_voted[k] - 4'(step)),
      .own    (relay_next)
    );

    tmr_reg #(.WIDTH(4), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (relay_q[(k + 1) % 3]),
      .copy_b   (relay_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (relay_next),
      .q        (relay_q[k]),
      .voted    (relay_voted[k]),
      .mismatch (relay_mismatch[k])
    );
  end

  assign count    = copy_voted[0];
  assign stored   = (store_read[0] & store_read[1]) | (store_read[0] & store_read[2]) |
                    (store_read[1] & store_read[2]);
  assign held     = held_voted[0];
  assign relayed  = relay_voted[0];
  assign mismatch = |{copy_mismatch, held_mismatch, relay_mismatch};

endmodule

// Kept pass-through, which puts one net on two of its ports
(* keep_hierarchy *)
module tmr_relay (
  input  logic [3:0] shared,
  output logic [3:0] own
);

  assign own = shared;

endmodule
