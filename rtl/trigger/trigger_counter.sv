// Saturating event counter
module trigger_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [31:0] count
);

  // register the event and the clear to keep them off the caller's path
  logic pending;
  logic clearing;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending  <= 1'b0;
      clearing <= 1'b1;
    end else begin
      pending  <= event_pulse;
      clearing <= clear;
    end
  end

  // Take the saturation from the carry out of the increment, which costs one
  // more carry cell instead of a 32-input AND.
  logic [31:0] next;
  logic        saturated;
  logic        counting;
  assign {saturated, next} = {1'b0, count} + 33'd1;
  assign counting          = pending && !saturated;

  // Clear synchronously, so that the clear drives the flip-flops' reset
  // input rather than a LUT per bit. Bit 0 takes an event that arrived with
  // the clear, which is counted after it.
  always_ff @(posedge clk) begin
    if (clearing)      count[31:1] <= '0;
    else if (counting) count[31:1] <= next[31:1];
  end

  always_ff @(posedge clk) begin
    if (clearing)      count[0] <= pending;
    else if (counting) count[0] <= next[0];
  end

endmodule
