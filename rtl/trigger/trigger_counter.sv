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

  // Clear synchronously, so that the clear drives the flip-flops' reset
  // input rather than a LUT per bit. Bit 0 takes an event that arrived with
  // the clear, which is counted after it.
  logic [31:0] next;
  logic        counting;
  assign next     = count + 32'd1;
  assign counting = pending && count != '1;

  always_ff @(posedge clk) begin
    if (clearing)      count[31:1] <= '0;
    else if (counting) count[31:1] <= next[31:1];
  end

  always_ff @(posedge clk) begin
    if (clearing)      count[0] <= pending;
    else if (counting) count[0] <= next[0];
  end

endmodule
