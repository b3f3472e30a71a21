// Timestamp merge output queue control, one copy
(* keep_hierarchy *)
module merge_output_control
  import merge_pkg::*;
(
  input  output_t     current,
  input  logic        push,
  input  logic        head_epoch,
  input  logic [23:0] head_upper,
  input  logic        out_ready,
  input  logic        capture_start,
  output output_t     next,
  output logic        room,
  output logic        load,
  output logic        timebase
);

  logic [2:0] count;
  logic [2:0] count_read;

  // The fill test for the next cycle is registered, which keeps the pointer
  // subtract off the release loop's path from the voted state.
  assign count    = current.write_pointer - current.read_pointer;
  assign room     = current.room;
  assign load     = count != '0 && (!current.out_valid || out_ready);
  assign timebase = !head_epoch && (current.timebase_due || head_upper != current.last_upper);

  always_comb begin
    next           = current;
    next.out_valid = load || (current.out_valid && !out_ready);
    if (push) next.write_pointer = current.write_pointer + 3'd1;

    // a merge TIMEBASE goes out ahead of the record that needs it
    if (load) begin
      if (head_epoch) begin
        next.read_pointer = current.read_pointer + 3'd1;
        next.timebase_due = 1'b1;
      end else if (timebase) begin
        next.last_upper   = head_upper;
        next.timebase_due = 1'b0;
      end else begin
        next.read_pointer = current.read_pointer + 3'd1;
      end
    end

    if (capture_start) next.timebase_due = 1'b1;

    // Count the entries left after this cycle's read, and add the push
    // last, because it comes late from the release choice.
    count_read = current.write_pointer - next.read_pointer;
    next.room  = push ? count_read <= 3'd1 : count_read <= 3'd2;
    next.busy  = push || count_read != '0 || next.out_valid;
  end

endmodule
