// Timestamp merge compares of one stream pair
(* keep_hierarchy *)
module merge_pair
  import merge_pkg::*;
(
  // bounds of the lower stream a and the higher stream b
  /* verilator lint_off UNUSEDSIGNAL */
  input  bound_t [2:0] a,
  input  bound_t [2:0] b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   a_below,
  input  logic [2:0]   a_equal,
  input  logic [2:0]   b_below,
  input  logic [2:0]   b_equal,
  input  upper_code_t  a_code,
  input  upper_code_t  b_code,
  input  logic         popped_b,

  output shift_t       first_now,
  output shift_t       second_now,
  output shift_t       first_a_next,
  output shift_t       second_a_next,
  output shift_t       first_b_next,
  output shift_t       second_b_next
);

  // x goes before y when x is released. A gap below the release key takes
  // the release key, and a tie with it goes to the lower stream, except
  // against a watermark or TIMEBASE bound. Where none of these applies the
  // key compare decides.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic ahead(input bound_t x, input bound_t y,
                                 input logic x_below, input logic x_equal,
                                 input logic y_below, input logic y_equal, input logic x_lower,
                                 input logic less);
    logic x_raised, y_raised;
    x_raised = x.raisable && x_below;
    y_raised = y.raisable && y_below;
    if (y.hold == HOLD_ALL)        return 1'b0;
    else if (y.hold == HOLD_NONE)  return 1'b1;
    else if (x_raised && y_raised) return x_lower;
    else if (x_raised)             return (!y_below && !y_equal) || (y_equal && x_lower && !y.strict);
    else if (y_raised)             return x_equal && x_lower;
    else                           return less;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A stream is popped at most once in the compare cycle and once in the
  // choice cycle, and only one stream a cycle, so a pair needs its heads, a
  // next entry against the other head, both next entries, and an entry
  // after next against the other head. Stream a < b goes first on equal
  // timestamps, so a goes first when b's timestamp is not below its own.
  // Every bound carries the upper bits of its head, so one upper compare
  // serves the six compares of a pair, and each adds a 24-bit compare of
  // the low timestamp bits. An entry after next behind a TIMEBASE with new
  // upper bits takes its upper relation from the release key codes instead.
  logic upper_less, upper_equal;
  logic jump_a_less, jump_a_equal;
  logic jump_b_less, jump_b_equal;
  logic less_00, less_10, less_01, less_20, less_02, less_11;

  assign upper_less  = a[0].key[50:27] < b[0].key[50:27];
  assign upper_equal = a[0].key[50:27] == b[0].key[50:27];

  // new upper bits of a against the head of b, and of b against the head of a
  assign jump_a_less  = (a_code.jump_at && !b_code.below_key && !b_code.at_key) ||
                        (a_code.jump_past && !b_code.below_key && !b_code.at_key && !b_code.past_key);
  assign jump_a_equal = (a_code.jump_at && b_code.at_key) || (a_code.jump_past && b_code.past_key);
  assign jump_b_less  = a_code.below_key || (a_code.at_key && b_code.jump_past);
  assign jump_b_equal = (a_code.at_key && b_code.jump_at) || (a_code.past_key && b_code.jump_past);

  assign less_00 = upper_less || (upper_equal && !(b[0].key[26:3] < a[0].key[26:3]));
  assign less_10 = upper_less || (upper_equal && !(b[0].key[26:3] < a[1].key[26:3]));
  assign less_01 = upper_less || (upper_equal && !(b[1].key[26:3] < a[0].key[26:3]));
  assign less_11 = upper_less || (upper_equal && !(b[1].key[26:3] < a[1].key[26:3]));
  assign less_20 = a_code.jump ?
                     jump_a_less || (jump_a_equal && !(b[0].key[26:3] < a[2].key[26:3])) :
                     upper_less || (upper_equal && !(b[0].key[26:3] < a[2].key[26:3]));
  assign less_02 = b_code.jump ?
                     jump_b_less || (jump_b_equal && !(b[2].key[26:3] < a[0].key[26:3])) :
                     upper_less || (upper_equal && !(b[2].key[26:3] < a[0].key[26:3]));

  // each variant both ways, first for a before b
  logic first_00, first_10, first_01, first_11, first_20, first_02;
  logic second_00, second_10, second_01, second_11, second_20, second_02;

  assign first_00  = ahead(a[0], b[0], a_below[0], a_equal[0], b_below[0], b_equal[0],
                           1'b1, less_00);
  assign second_00 = ahead(b[0], a[0], b_below[0], b_equal[0], a_below[0], a_equal[0],
                           1'b0, !less_00);
  assign first_10  = ahead(a[1], b[0], a_below[1], a_equal[1], b_below[0], b_equal[0],
                           1'b1, less_10);
  assign second_10 = ahead(b[0], a[1], b_below[0], b_equal[0], a_below[1], a_equal[1],
                           1'b0, !less_10);
  assign first_01  = ahead(a[0], b[1], a_below[0], a_equal[0], b_below[1], b_equal[1],
                           1'b1, less_01);
  assign second_01 = ahead(b[1], a[0], b_below[1], b_equal[1], a_below[0], a_equal[0],
                           1'b0, !less_01);
  assign first_11  = ahead(a[1], b[1], a_below[1], a_equal[1], b_below[1], b_equal[1],
                           1'b1, less_11);
  assign second_11 = ahead(b[1], a[1], b_below[1], b_equal[1], a_below[1], a_equal[1],
                           1'b0, !less_11);
  assign first_20  = ahead(a[2], b[0], a_below[2], a_equal[2], b_below[0], b_equal[0],
                           1'b1, less_20);
  assign second_20 = ahead(b[0], a[2], b_below[0], b_equal[0], a_below[2], a_equal[2],
                           1'b0, !less_20);
  assign first_02  = ahead(a[0], b[2], a_below[0], a_equal[0], b_below[2], b_equal[2],
                           1'b1, less_02);
  assign second_02 = ahead(b[2], a[0], b_below[2], b_equal[2], a_below[0], a_equal[0],
                           1'b0, !less_02);

  // Shift by a pop of b here, and leave the pop of a to each copy.
  assign first_now     = '{first_10, popped_b ? first_01 : first_00};
  assign second_now    = '{second_10, popped_b ? second_01 : second_00};
  assign first_a_next  = '{first_20, popped_b ? first_11 : first_10};
  assign second_a_next = '{second_20, popped_b ? second_11 : second_10};
  assign first_b_next  = '{first_11, popped_b ? first_02 : first_01};
  assign second_b_next = '{second_11, popped_b ? second_02 : second_01};

endmodule
