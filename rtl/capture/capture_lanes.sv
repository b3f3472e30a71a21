// Lane sampling, vote and bit slip
module capture_lanes #(
  parameter int LANES = 17
) (
  input  logic                        trace_clk,
  input  logic                        trace_rst,
  input  logic [LANES-1:0]            lane_delayed,
  input  logic [2:0][LANES-1:0][2:0]  slip,
  output logic [2:0][LANES-1:0][9:0]  history,
  output logic [2:0][LANES-1:0][1:0]  beat
);

  // sample every lane on three rising and three falling registers
  logic [2:0][LANES-1:0] rise;
  logic [2:0][LANES-1:0] fall;

  for (genvar k = 0; k < 3; k++) begin : gen_sample
    lane_sample #(.LANES(LANES), .FALLING(1'b0)) rise_bank (
      .clk(trace_clk), .d(lane_delayed), .q(rise[k]));
    lane_sample #(.LANES(LANES), .FALLING(1'b1)) fall_bank (
      .clk(trace_clk), .d(lane_delayed), .q(fall[k]));
  end

  // one voter, history and slip path per copy
  for (genvar k = 0; k < 3; k++) begin : gen_copy
    logic [LANES-1:0] rise_voted;
    logic [LANES-1:0] fall_voted;
    logic [LANES-1:0][9:0] bits;
    logic [LANES-1:0][1:0] slipped;

    tmr_vote #(.WIDTH(LANES)) rise_vote (
      .a(rise[0]), .b(rise[1]), .c(rise[2]), .voted(rise_voted));
    tmr_vote #(.WIDTH(LANES)) fall_vote (
      .a(fall[0]), .b(fall[1]), .c(fall[2]), .voted(fall_voted));

    // shift in two unit intervals per clock, newest at bit 0
    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) begin
        bits <= '0;
      end else begin
        for (int l = 0; l < LANES; l++)
          bits[l] <= {bits[l][7:0], rise_voted[l], fall_voted[l]};
      end
    end

    // pick the pair at the lane's slip, earlier edge in bit 1
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] even;
        for (int j = 0; j < 3; j++) even[j] = bits[l][2 * slip[k][l][2:1] + j];
        slipped[l] = slip[k][l][0] ? even[2:1] : even[1:0];
      end
    end

    always_ff @(posedge trace_clk or posedge trace_rst) begin
      if (trace_rst) beat[k] <= '0;
      else           beat[k] <= slipped;
    end

    assign history[k] = bits;
  end

endmodule
