// Event count in the event's own clock
module event_source #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             hold,
  input  logic             event_in,
  output logic [WIDTH-1:0] count_gray
);

  logic [WIDTH-1:0] count;

  // No reset, so that a domain reset never moves the count under the value
  // that the supervisor last added. The count holds while the supervisor
  // blocks the domain, so the events of a reset are never counted.
  initial begin
    count      = '0;
    count_gray = '0;
  end

  // count in binary, publish in Gray from a register
  always_ff @(posedge clk) begin
    if (event_in && !hold) count <= count + WIDTH'(1);
    count_gray <= count ^ (count >> 1);
  end

endmodule
