// Event count in the event's own clock
module event_source #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             event_in,
  output logic [WIDTH-1:0] count_gray
);

  logic [WIDTH-1:0] count;

  // count in binary, publish in Gray from a register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      count      <= count + WIDTH'(event_in);
      count_gray <= count ^ (count >> 1);
    end
  end

endmodule
