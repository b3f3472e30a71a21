// Timestamp merge of the eight reorder banks
module timestamp_merge
  import eltanin_pkg::*;
  import merge_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // bank heads
  input  logic [7:0]       head_valid,
  input  logic [7:0][63:0] head_record,
  input  logic [7:0][1:0]  head_status,
  input  logic [7:0]       next_valid,
  input  logic [7:0][63:0] next_record,
  input  logic [7:0][1:0]  next_status,
  output logic [7:0]       pop,
  input  logic [7:0][47:0] wm_out,
  input  logic [7:0][5:0]  wm_out_parity,
  input  logic [7:0]       empty,

  // merged stream
  output logic             out_valid,
  output logic [63:0]      out_record,
  output logic [7:0]       out_parity,
  input  logic             out_ready,

  // configuration
  input  logic [7:0]       core_enable,
  input  logic [15:0]      join_timeout,
  input  logic [15:0]      stall_limit,
  input  logic             capture_start,
  input  logic             clock_loss,

  // status
  output logic [50:0]      release_key,
  output logic [7:0][1:0]  stream_state,
  output logic [7:0][15:0] discard_count,
  output logic [15:0]      vote_mismatch_count,
  output logic [15:0]      epoch_count
);

  // control copies
  control_t  copy_q    [3];
  control_t  copy_next [3];
  control_t  copy_vote [3];
  decision_t copy_decision [3];
  logic [2:0] copy_mismatch;
  observe_t  observe;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    merge_control control (
      .current  (copy_vote[k]),
      .observe  (observe),
      .next     (copy_next[k]),
      .decision (copy_decision[k])
    );

    tmr_reg #(.WIDTH($bits(control_t)), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (copy_q[(k + 1) % 3]),
      .copy_b   (copy_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (copy_next[k]),
      .q        (copy_q[k]),
      .voted    (copy_vote[k]),
      .mismatch (copy_mismatch[k])
    );
  end

  // vote the fields the datapath and the status ports read
  typedef struct packed {
    logic             out_valid;
    logic [15:0]      epoch;
    logic [7:0][15:0] discard_count;
    logic [15:0]      mismatch_count;
  } report_t;

  steer_t  steer_copy [3];
  report_t report_copy [3];
  steer_t  steer;
  report_t report;

  for (genvar k = 0; k < 3; k++) begin : gen_view
    assign steer_copy[k]  = '{mode: copy_q[k].mode, state: copy_q[k].state,
                              wait_sync: copy_q[k].wait_sync, stalled: copy_q[k].stalled,
                              release_key: copy_q[k].release_key, upper: copy_q[k].upper,
                              timebase_due: copy_q[k].timebase_due};
    assign report_copy[k] = '{out_valid: copy_q[k].out_valid, epoch: copy_q[k].epoch,
                              discard_count: copy_q[k].discard_count,
                              mismatch_count: copy_q[k].mismatch_count};
  end

  tmr_vote #(.WIDTH($bits(steer_t))) steer_vote (
    .a(steer_copy[0]), .b(steer_copy[1]), .c(steer_copy[2]), .voted(steer)
  );

  tmr_vote #(.WIDTH($bits(report_t))) report_vote (
    .a(report_copy[0]), .b(report_copy[1]), .c(report_copy[2]), .voted(report)
  );

  decision_t decision;
  assign decision = copy_decision[0];

  // stream bounds
  stream_fact_t fact         [8];
  logic [63:0]  offer        [8];
  logic [7:0]   offer_parity [8];
  logic [47:0]  release_next_ts;
  logic [5:0]   release_parity;
  logic [5:0]   release_next_parity;

  assign release_next_ts     = steer.release_key[50:3] + 48'd1;
  assign release_parity      = byte_parity48(steer.release_key[50:3]);
  assign release_next_parity = byte_parity48(release_next_ts);

  for (genvar j = 0; j < STREAMS; j++) begin : gen_stream
    merge_stream #(.INDEX(j)) stream (
      .clk              (clk),
      .rst              (rst),
      .head_valid       (head_valid[j]),
      .head_record      (head_record[j]),
      .head_status      (head_status[j]),
      .next_valid       (next_valid[j]),
      .next_kind        (next_record[j][63:60]),
      .next_time        (next_record[j][55:32]),
      .next_status      (next_status[j]),
      .watermark        (wm_out[j]),
      .watermark_parity (wm_out_parity[j]),
      .empty            (empty[j]),
      .steer            (steer),
      .release_parity   (release_parity),
      .release_next_ts  (release_next_ts),
      .release_next_parity (release_next_parity),
      .released         (decision.released[j]),
      .drop             (decision.drop[j]),
      .close_at_key     (decision.close_at_key[j]),
      .close_at_release (decision.close_at_release[j]),
      .fact             (fact[j]),
      .offer            (offer[j]),
      .offer_parity     (offer_parity[j])
    );

    assign observe.stream[j]       = fact[j];
    assign observe.timebase[j]     = head_record[j][23:0];
    assign observe.head_sound[j]   = head_status[j] != ECC_UNCORRECTABLE;
    assign observe.head_present[j] = head_valid[j];
  end

  // Comparison matrix: bounds against bounds, and next entries against
  // bounds. A next entry shares its stream's upper bits, so only its low 24
  // bits are compared. Core a < b breaks a tie of timestamps.
  for (genvar a = 0; a < STREAMS; a++) begin : gen_row
    assign observe.head_beat[a][a]  = 1'b0;
    assign observe.next_below[a][a] = 1'b0;
    assign observe.below_next[a][a] = 1'b0;
    for (genvar b = a + 1; b < STREAMS; b++) begin : gen_pair
      logic [23:0] upper_a, upper_b, low_a, low_b;
      logic        upper_less;
      logic        upper_equal;
      logic        head_less;
      logic        keyed;

      assign {upper_a, low_a} = fact[a].key;
      assign {upper_b, low_b} = fact[b].key;
      assign upper_less  = upper_a < upper_b;
      assign upper_equal = upper_a == upper_b;
      assign head_less   = upper_less || (upper_equal && low_a <= low_b);
      assign keyed       = fact[a].keyed && fact[b].keyed;

      assign observe.head_beat[a][b]  = keyed && head_less;
      assign observe.head_beat[b][a]  = keyed && !head_less;

      assign observe.next_below[a][b] = fact[a].fast && fact[b].keyed &&
                                        (upper_less || (upper_equal && fact[a].next_low <= low_b));
      assign observe.below_next[b][a] = fact[a].fast && fact[b].keyed &&
                                        !(upper_less || (upper_equal && fact[a].next_low <= low_b));
      assign observe.next_below[b][a] = fact[b].fast && fact[a].keyed &&
                                        !upper_less && !(upper_equal && low_a <= fact[b].next_low);
      assign observe.below_next[a][b] = fact[b].fast && fact[a].keyed &&
                                        (upper_less || (upper_equal && low_a <= fact[b].next_low));
    end
  end

  // Select the key of the chosen head once for every copy. The choice does
  // not wait for the release permission, which arrives late.
  logic [50:0] chosen_key;

  always_comb begin
    chosen_key = '0;
    for (int j = 0; j < STREAMS; j++)
      if (decision.choice[j]) chosen_key |= {fact[j].key, 3'(j)};
  end

  assign observe.chosen_key    = chosen_key;
  assign observe.out_ready     = out_ready;
  assign observe.capture_start = capture_start;
  assign observe.clock_loss    = clock_loss;
  assign observe.mismatch      = |copy_mismatch;
  assign observe.enable        = core_enable;
  assign observe.join_timeout  = join_timeout;
  assign observe.stall_limit   = stall_limit;

  // merged stream register
  logic [63:0] selected_record;
  logic [7:0]  selected_parity;

  always_comb begin
    selected_record = '0;
    selected_parity = '0;
    if (decision.epoch) begin
      selected_record = {KIND_EPOCH, 3'd0, 1'b0, 24'd0, 16'd0, report.epoch + 16'd1};
      selected_parity = byte_parity64(selected_record);
    end else begin
      for (int j = 0; j < STREAMS; j++) begin
        if (decision.choice[j]) begin
          selected_record |= offer[j];
          selected_parity |= offer_parity[j];
        end
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_record <= '0;
      out_parity <= '0;
    end else if ((|decision.candidate) || decision.epoch) begin
      out_record <= selected_record;
      out_parity <= selected_parity;
    end
  end

  assign out_valid = report.out_valid;
  assign pop       = decision.pop;

  // status
  assign release_key         = steer.release_key;
  assign stream_state        = steer.state;
  assign discard_count       = report.discard_count;
  assign vote_mismatch_count = report.mismatch_count;
  assign epoch_count         = report.epoch;

endmodule
