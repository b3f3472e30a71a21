// SDRAM capture controller
module sdram_capture
  import eltanin_pkg::*;
#(
  parameter int INIT_WAIT        = 10000,  // 100 us with CKE low
  parameter int REFRESH_INTERVAL = 750,    // 7.5 us, under the 7.8 us average
  parameter int SCRUB_INTERVAL   = 100,    // 1 us, a pass of the whole SDRAM in 4.2 s
  parameter int HOLD_SETTLE      = 16,
  parameter bit IO_READ_REGISTER = 1'b0    // read data register in the I/O tiles
) (
  input  logic        clk,
  input  logic        rst,

  // records from the record FIFO, with byte parity
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic [7:0]  rec_parity,
  output logic        rec_ready,

  // control, already in this clock domain
  input  logic        arm,             // pulse: start a new capture
  input  logic        auto_start,      // level: start a capture from idle without a pulse
  input  logic        hold_request,    // level: post-trigger count has run out
  input  logic        self_refresh_request,
  input  logic        reset_request = 1'b0,  // level, any clock: the sdram domain is about to be reset

  // status
  output logic [3:0]  state_out,
  output logic [2:0]  reported_state,  // as CAPTURE_STATE[2:0]
  output logic [24:0] write_pointer,
  output logic        wrapped,
  output logic        triggered,
  output logic [24:0] trigger_position,
  output logic        recovered,
  output logic        copies_differed, // the descriptor copies differed at start-up
  output logic [31:0] capture_number,
  output logic [31:0] records_written,
  output logic        vote_mismatch,
  output logic        start_accepted,  // pulse: a start was accepted, for the decode side
  output logic        command_refused, // the last start was refused
  output logic        reset_ready,     // the devices are in self-refresh or not yet started

  // scrubber
  input  logic        scrub_corrected_clear = 1'b0,      // pulse: clear scrub_corrected_count
  input  logic        scrub_uncorrectable_clear = 1'b0,  // pulse: clear scrub_uncorrectable_count
  output logic [24:0] scrub_address,   // first word of the next burst
  output logic [31:0] scrub_passes,
  output logic [31:0] scrub_corrected_count,
  output logic [31:0] scrub_uncorrectable_count,

  // SDRAM pins, registered here
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [8:0]  sdram_dqm,
  output logic [71:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [71:0] sdram_dq_in
);

  // timing in sdram_clk cycles at 100 MHz
  localparam int T_RP   = 3;
  localparam int T_RCD  = 3;
  localparam int T_RFC  = 7;
  localparam int T_WR   = 2;
  localparam int T_MRD  = 2;
  localparam int CKE_WAIT = 100;  // NOP after CKE rises, 1 us and more than tXSR
  localparam int CAS_LATENCY  = 2;
  localparam int READ_LATENCY = CAS_LATENCY + 4;  // through the capture at CL + 2 and the syndrome register
  localparam int READ_SETTLE  = 2;                // idle cycles after the last read word before the row closes
  localparam int SCRUB_WAIT   = READ_LATENCY + 2;  // from the last scrub read to the copies holding its result

  localparam logic [24:0] USABLE_WORDS    = 25'h1ff_fc00;
  localparam logic [24:0] DESCRIPTOR_BASE = 25'h1ff_fc00;
  localparam logic [63:0] DESCRIPTOR_MAGIC = 64'h454c_544e_4445_5343;  // "ELTNDESC"

  // descriptor states, as CAPTURE_STATE codes them
  localparam logic [2:0] DESCRIPTOR_IDLE      = 3'd1;
  localparam logic [2:0] DESCRIPTOR_RUNNING   = 3'd2;
  localparam logic [2:0] DESCRIPTOR_HELD      = 3'd3;
  localparam logic [2:0] DESCRIPTOR_SUSPENDED = 3'd5;

  // commands {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // mode register: burst length 1, sequential, CAS latency 2, programmed write burst
  localparam logic [12:0] MODE_VALUE = 13'b000_0_00_010_0_000;

  typedef enum logic [3:0] {
    S_INIT_WAIT,
    S_INIT_CKE,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_DESC_READ,
    S_IDLE,
    S_RUN,
    S_CLOSE,
    S_REFRESH,
    S_DESC_WRITE,
    S_HOLD,
    S_SELF_REFRESH
  } state_t;

  // why the rows are being closed
  typedef enum logic [1:0] {
    CLOSE_FOR_REFRESH,
    CLOSE_FOR_DESCRIPTOR,
    CLOSE_FOR_SELF_REFRESH
  } close_reason_t;

  // pointer comparisons, kept beside the pointer to avoid wide compares in the write decision
  typedef struct packed {
    logic first_column;             // column 0, where a block starts
    logic column_3;                 // column 3
    logic column_from_4;            // column 4 or later
    logic column_999;               // column 999
    logic column_from_1000;         // column 1000 or later
    logic last_column;              // column 1023
    logic last_word;                // USABLE_WORDS - 1, the last word of the buffer
  } pointer_flags_t;

  // decisions, registered and applied in the following cycle
  typedef struct packed {
    logic run_write;
    logic run_record;
    logic run_close;
    logic run_open;
    logic run_close_old;
    logic run_open_next;
    logic init_settle;
    logic init_done;
    logic init_precharge;
    logic init_refresh;
    logic init_refresh_again;
    logic init_mode;
    logic init_open_descriptor;
    logic read_descriptor;
    logic read_settle;
    logic read_done;
    logic recover;
    logic leave_for_self_refresh;
    logic leave_for_refresh;
    logic start;
    logic close_rows;
    logic refresh_issue;
    logic refresh_return;
    logic write_open;
    logic write_descriptor;
    logic write_last;
    logic write_done;
    logic self_refresh_issue;
    logic scrub_open;
    logic scrub_read;
    logic scrub_next;
    logic scrub_close;
    logic unknown;
  } action_t;

  typedef struct packed {
    action_t       action;
    logic [12:0]   state;           // one-hot, indexed by state_t
    close_reason_t reason;
    logic [2:0]    descriptor_state;
    logic          self_refresh_after;
    logic [13:0]   timer;
    logic          timer_zero;
    logic [9:0]    refresh_timer;
    logic          refresh_due;
    logic [2:0]    refresh_count;   // start-up refreshes issued, less one
    logic [24:0]   pointer;
    pointer_flags_t pointer_flags;
    logic          wrapped;
    logic          triggered;
    logic [24:0]   trigger_position;
    logic          descriptor_due;  // a TRIGGER record moved the position since the last descriptor write
    logic          row_open;        // the pointer's row is active and tRCD has passed
    logic          next_open;       // the following row is active
    logic          old_pending;     // previous row still to be precharged
    logic [1:0]    old_bank;
    logic [3:0]    step;            // descriptor word index, or scrub reads issued
    logic [4:0]    settle;
    logic          recovered;
    logic [31:0]   capture_number;
    logic [23:0]   upper_time;      // timestamp bits 47:24 of the last record
    logic [23:0]   last_time;
    logic          upper_lost;      // upper_time may be wrong, a record's kind or payload failed its parity
    logic          time_lost;       // last_time may be wrong, the last record's time failed its parity
    logic          record_held;     // an input register holds a record
    logic          record_spare;    // both input registers hold one
    logic          input_read;      // input register of the oldest record
    logic          input_write;     // input register for the next record
    logic          phase;           // toggles every cycle, decisions other than writes on one phase
    logic          stop;            // a running capture must stop
    logic          start_pending;   // an accepted start waits for the rows to be free
    logic          start_taken;     // a start was accepted in the last cycle
    logic          refused;         // the last start was refused
    logic [7:0]    scrub_timer;     // cycles to the next scrub burst
    logic          scrub_due;       // a scrub burst is due
    logic          scrubbing;       // a scrub burst holds its row open
    logic          scrub_passing;   // the burst passes over its words to write them back
    logic [7:0]    scrub_fix;       // words still to pass over that need a write-back, the next in bit 0
    logic [24:3]   scrub_pointer;   // first word of the next burst
  } ctrl_t;

  localparam int CTRL_BITS = $bits(ctrl_t);

  // the datapath reads copy 0, and the copies use every field
  /* verilator lint_off UNUSEDSIGNAL */
  ctrl_t   c;
  action_t act;
  /* verilator lint_on UNUSEDSIGNAL */

  // reset value, with the flags of timer 0 and pointer 0
  function automatic ctrl_t reset_control();
    ctrl_t value;
    value                            = '0;
    value.timer_zero                 = 1'b1;
    value.state[S_INIT_WAIT]         = 1'b1;
    value.descriptor_state           = DESCRIPTOR_IDLE;
    value.pointer_flags.first_column = 1'b1;
    return value;
  endfunction

  // SDRAM word address: {row[12:0], bank[1:0], column[9:0]}
  localparam logic [14:0] LAST_ROW_BANK = USABLE_WORDS[24:10] - 15'd1;

  // column at or above a constant, as plain logic from the top bit down
  // A compare against a constant is a few LUTs this way, where synthesis
  // would otherwise build a carry chain of five cells.
  function automatic logic column_at_least(input logic [9:0] column, input logic [9:0] bound);
    logic above;
    logic equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = 9; i >= 0; i--) begin
      above = above || (equal && column[i] && !bound[i]);
      equal = equal && column[i] == bound[i];
    end
    return above || equal;
  endfunction

  function automatic pointer_flags_t flags_of(input logic [24:0] pointer);
    pointer_flags_t flags;
    flags.first_column     = pointer[9:0] == 10'd0;
    flags.column_3         = pointer[9:0] == 10'd3;
    flags.column_from_4    = column_at_least(pointer[9:0], 10'd4);
    flags.column_999       = pointer[9:0] == 10'd999;
    flags.column_from_1000 = column_at_least(pointer[9:0], 10'd1000);
    flags.last_column      = pointer[9:0] == 10'd1023;
    flags.last_word        = pointer == USABLE_WORDS - 25'd1;
    return flags;
  endfunction

  function automatic logic [14:0] row_after(input logic [14:0] row_bank);
    return (row_bank == LAST_ROW_BANK) ? 15'd0 : row_bank + 15'd1;
  endfunction

  function automatic logic [12:0] only(input logic [3:0] code);
    return 13'(1) << code;
  endfunction

  // descriptor words, three copies at columns 0, 256 and 512 of the top row
  logic [63:0] descriptor_word [4];
  assign descriptor_word[0] = DESCRIPTOR_MAGIC;
  assign descriptor_word[1] = {27'd0, c.triggered, c.descriptor_state, c.wrapped, 7'd0, c.pointer};
  assign descriptor_word[2] = {39'd0, c.trigger_position};
  assign descriptor_word[3] = {32'd0, c.capture_number};

  // read capture on the rising edge at CL + 2
  // In the image the register sits in the I/O tiles, so that its delay from
  // the pad is fixed. nextpnr stops on such a register without a pad, so the
  // unit alone keeps it in the fabric.
  logic [71:0] read_word;

  if (IO_READ_REGISTER) begin : gen_read_io
    (* syn_useioff *) logic [71:0] captured;
    always_ff @(posedge clk) captured <= sdram_dq_in;
    assign read_word = captured;
  end else begin : gen_read_fabric
    logic [71:0] captured;
    always_ff @(posedge clk) captured <= sdram_dq_in;
    assign read_word = captured;
  end

  // register the syndrome, then correct
  logic [63:0] read_held;
  logic [7:0]  read_syndrome;
  always_ff @(posedge clk) begin
    read_held     <= read_word[63:0];
    read_syndrome <= secded_syndrome(read_word);
  end

  logic [READ_LATENCY-1:0] read_pending;
  logic [3:0]              read_index_pipe [READ_LATENCY-1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0]             read_decoded;   // status bits unused, read_status below gives it
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_decoded = secded_correct(read_held, read_syndrome);

  // status of the word read, from its syndrome
  // A constant table indexed by the syndrome is read as a ROM, and synthesis
  // then moves read_syndrome behind the table, which puts the syndrome and the
  // lookup into the cycle after the I/O register. The compares below stay
  // behind read_syndrome. They take it through a kept instance, because
  // synthesis otherwise shares them with the correction's compares and
  // chains the status through seven LUT levels.
  logic [7:0] status_syndrome;
  logic [1:0] read_status;

  sdram_copy_inputs #(.WIDTH(8)) status_input (
    .shared (read_syndrome),
    .own    (status_syndrome)
  );

  assign read_status = syndrome_status(status_syndrome);

  // command stage, a register ahead of the pins
  logic [3:0]  stage_cmd;
  logic [1:0]  stage_bank;
  logic [12:0] stage_address;
  logic [71:0] stage_data;
  logic        stage_write;
  logic        stage_read;
  logic [3:0]  stage_read_index;
  logic        stage_cke;
  logic        stage_dqm;

  // input registers
  // The records are encoded as they arrive and wait in a pair of input
  // registers used in turn, so that the ready is a flip-flop's, no decision
  // enables a data register, and the data word of a write is a selection
  // among registers. The byte parity that came with a record is kept beside
  // it for the control copies, which check the fields they take (byte 3 is
  // not taken). Only the mark's change is folded into it, so a byte that
  // failed on arrival still fails there.
  logic [71:0] input_word [2];
  logic [6:0]  input_parity [2];
  logic [71:0] held_word;
  logic [6:0]  held_parity;
  logic [71:0] arriving_word;
  logic        accept;

  // The registers are addressed from flip-flops that follow copy 0's next
  // state, so that no vote and its routing lie between the control and the
  // record fields that the copies read.
  logic read_slot;
  logic write_slot;

  // mark a record that fails its parity, and correct the check bits for the mark
  localparam logic [7:0] MARK_COLUMN = secded_column(56);

  logic rec_bad;
  assign rec_bad       = byte_parity64(rec_data) != rec_parity;
  assign arriving_word = {secded_encode(rec_data) ^ ((rec_bad && !rec_data[56]) ? MARK_COLUMN : 8'h00),
                          rec_data[63:57], rec_data[56] | rec_bad, rec_data[55:0]};
  assign rec_ready     = !c.record_spare;
  assign accept        = rec_valid && !c.record_spare;
  assign held_word     = input_word[read_slot];
  assign held_parity   = input_parity[read_slot];

  always_ff @(posedge clk) begin
    if (accept) begin
      input_word[write_slot]   <= arriving_word;
      input_parity[write_slot] <= {rec_parity[7] ^ (rec_bad && !rec_data[56]), rec_parity[6:4], rec_parity[2:0]};
    end
  end

  // record fields that the control copies take
  logic [3:0]  incoming_kind;
  logic [3:0]  incoming_tag;
  logic [23:0] incoming_time;
  logic [23:0] incoming_upper;
  logic [6:0]  incoming_parity;
  assign incoming_kind   = held_word[63:60];
  assign incoming_tag    = held_word[59:56];
  assign incoming_time   = held_word[55:32];
  assign incoming_upper  = held_word[23:0];
  assign incoming_parity = held_parity;

  // A block TIMEBASE whose time or upper bits came from a record that failed
  // its parity is written marked.
  logic [63:0] block_timebase;
  assign block_timebase = {KIND_TIMEBASE, 3'd0, c.time_lost || c.upper_lost, c.last_time, 8'h80, c.upper_time};

  // encode the block TIMEBASE and the descriptor words a cycle ahead
  // Their fields are stable for at least a cycle before they are written.
  // The time of the last record changes at a write, and the next block
  // starts no earlier than two cycles later, after the last column's tWR.
  // The descriptor fields settle while the rows are closed.
  logic [7:0] block_check;
  logic [7:0] descriptor_check [4];

  always_ff @(posedge clk) begin
    block_check <= secded_encode(block_timebase);
    for (int i = 0; i < 4; i++) descriptor_check[i] <= secded_encode(descriptor_word[i]);
  end

  logic [1:0]  pointer_bank;
  logic [12:0] pointer_row;
  logic [9:0]  pointer_column;
  logic [14:0] following;
  assign pointer_bank   = c.pointer[11:10];
  assign pointer_row    = c.pointer[24:12];
  assign pointer_column = c.pointer[9:0];

  // {row, bank} of the row opened ahead
  // It is always the row after the pointer's, so it is formed from the voted
  // pointer rather than held as triplicated state.
  assign following = row_after(c.pointer[24:10]);

  // descriptor copies as read at start-up
  typedef struct packed {
    logic [2:0]  state;
    logic        wrapped;
    logic        triggered;
    logic [24:0] pointer;
    logic [24:0] position;
    logic [31:0] number;
  } descriptor_fields_t;

  descriptor_fields_t read_fields [3];
  logic [11:0]        word_arriving;   // by copy and word
  logic [7:0]         magic_bytes;
  logic [2:0]         magic_arriving;
  logic [2:0]         read_magic;
  logic [2:0]         read_bad;
  logic               unreadable;
  logic               judge;

  assign unreadable = read_status == ECC_UNCORRECTABLE;

  // compare the magic word a byte at a time, a cycle after the word arrives
  // The correction and a 64-bit compare do not fit in the cycle behind
  // read_syndrome. The flag of copy 2 is set at least five cycles before the
  // copies are judged.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      magic_bytes    <= '0;
      magic_arriving <= '0;
    end else begin
      for (int b = 0; b < 8; b++) magic_bytes[b] <= read_decoded[8*b +: 8] == DESCRIPTOR_MAGIC[8*b +: 8];
      for (int k = 0; k < 3; k++) magic_arriving[k] <= word_arriving[4*k];
    end
  end

  // take each word into its copy's fields
  // The word that arrives is decoded a stage ahead, so that each field's
  // enable comes straight from a flip-flop.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending  <= '0;
      word_arriving <= '0;
      read_magic    <= '0;
      read_bad      <= '0;
      judge         <= 1'b0;
      for (int i = 0; i < READ_LATENCY-1; i++) read_index_pipe[i] <= 4'd0;
      for (int k = 0; k < 3; k++) read_fields[k] <= '0;
    end else begin
      read_pending       <= {read_pending[READ_LATENCY-2:0], stage_read};
      read_index_pipe[0] <= stage_read_index;
      for (int i = 1; i < READ_LATENCY-1; i++) read_index_pipe[i] <= read_index_pipe[i-1];
      word_arriving <= read_pending[READ_LATENCY-2] ? 12'(1) << read_index_pipe[READ_LATENCY-2] : 12'd0;
      for (int k = 0; k < 3; k++) begin
        if (magic_arriving[k]) read_magic[k] <= &magic_bytes;
        if (word_arriving[4*k+1]) begin
          {read_fields[k].triggered, read_fields[k].state, read_fields[k].wrapped} <= read_decoded[36:32];
          read_fields[k].pointer <= read_decoded[24:0];
        end
        if (word_arriving[4*k+2]) read_fields[k].position <= read_decoded[24:0];
        if (word_arriving[4*k+3]) read_fields[k].number <= read_decoded[31:0];
        if (|word_arriving[4*k +: 4]) read_bad[k] <= (read_bad[k] && !word_arriving[4*k]) || unreadable;
      end
      judge <= word_arriving[11];
    end
  end

  // judge the copies once the last word has arrived, in two registered steps
  // A copy counts when its magic word is right and none of its words is
  // uncorrectable. Two counting copies that agree, or the only one that
  // counts, give the descriptor.
  logic [2:0] counts;
  logic [2:0] agree;       // copies 0 and 1, 0 and 2, 1 and 2
  logic       judged;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counts <= '0;
      agree  <= '0;
      judged <= 1'b0;
    end else begin
      counts <= read_magic & ~read_bad;
      agree  <= {read_fields[1] == read_fields[2], read_fields[0] == read_fields[2], read_fields[0] == read_fields[1]};
      judged <= judge;
    end
  end

  // the chosen copy, and whether it restores a held capture
  // The state is judged before the copy lands, so its own field is not read.
  // The choice and its multiplexer sit in a kept instance, where synthesis
  // maps them in four LUT levels rather than as deep as the unit's slowest path.
  logic [2:0]         restoring;
  logic               used;
  logic               restores;
  descriptor_fields_t chosen_fields;

  always_comb begin
    for (int k = 0; k < 3; k++)
      restoring[k] = read_fields[k].state == DESCRIPTOR_HELD || read_fields[k].state == DESCRIPTOR_SUSPENDED;
  end

  sdram_capture_choose #(.WIDTH($bits(descriptor_fields_t))) choose (
    .counts      (counts),
    .agree       (agree),
    .restoring   (restoring),
    .copies      ({read_fields[2], read_fields[1], read_fields[0]}),
    .used        (used),
    .restores    (restores),
    .chosen_copy (chosen_fields)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_fields_t recovered_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               copy_used;
  logic               copy_good;
  logic               differed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      recovered_fields <= '0;
      copy_used        <= 1'b0;
      copy_good        <= 1'b0;
      differed         <= 1'b0;
    end else begin
      if (judged) recovered_fields <= chosen_fields;
      copy_used <= judged && used;
      copy_good <= judged && restores;
      if (judged) differed <= |counts && !(counts == 3'b111 && agree[0] && agree[1]);
    end
  end

  // flags of the recovered pointer, formed once and registered for the copies
  // The recovery applies two cycles after the chosen pointer lands.
  pointer_flags_t recovered_flags;
  always_ff @(posedge clk) recovered_flags <= flags_of(recovered_fields.pointer);

  // scrub reads in flight, with the column of each in its burst
  logic                    stage_scrub;
  logic [2:0]              stage_scrub_column;
  logic [READ_LATENCY-1:0] scrub_pending;
  logic [2:0]              scrub_column_pipe [READ_LATENCY];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scrub_pending <= '0;
      for (int i = 0; i < READ_LATENCY; i++) scrub_column_pipe[i] <= 3'd0;
    end else begin
      scrub_pending        <= {scrub_pending[READ_LATENCY-2:0], stage_scrub};
      scrub_column_pipe[0] <= stage_scrub_column;
      for (int i = 1; i < READ_LATENCY; i++) scrub_column_pipe[i] <= scrub_column_pipe[i-1];
    end
  end

  // correct a scrubbed word and keep it for its write-back
  // A data bit is corrected with the data, and a check bit is the one whose
  // syndrome has a single bit set, so the kept word is a whole code word
  // without encoding it again.
  logic [7:0]  read_check;
  logic [71:0] scrub_corrected;
  logic [71:0] scrub_words [8];

  always_ff @(posedge clk) read_check <= read_word[71:64];

  assign scrub_corrected = {read_check ^ (single_bit(read_syndrome) ? read_syndrome : 8'h00), read_decoded[63:0]};

  always_ff @(posedge clk) begin
    if (scrub_pending[READ_LATENCY-1]) scrub_words[scrub_column_pipe[READ_LATENCY-1]] <= scrub_corrected;
  end

  // register the outcome of each scrubbed word for the control copies and the counters
  logic scrub_result;
  logic scrub_fixed;
  logic scrub_bad;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scrub_result <= 1'b0;
      scrub_fixed  <= 1'b0;
      scrub_bad    <= 1'b0;
    end else begin
      scrub_result <= scrub_pending[READ_LATENCY-1];
      scrub_fixed  <= scrub_pending[READ_LATENCY-1] && read_status == ECC_CORRECTED;
      scrub_bad    <= scrub_pending[READ_LATENCY-1] && read_status == ECC_UNCORRECTABLE;
    end
  end

  // reset request, taken like a self-refresh request
  logic reset_request_sync;

  sync_bits #(.WIDTH(1)) reset_request_input (
    .clk (clk),
    .rst (rst),
    .d   (reset_request),
    .q   (reset_request_sync)
  );

  // inputs that every control copy reads
  // Each copy takes them through its own kept instance. Synthesis would
  // otherwise merge the copies' identical logic on these inputs into cells
  // that drive flip-flops of all three copies.
  typedef struct packed {
    logic                    stop_request;
    logic                    hold_request;
    logic                    arm;
    logic                    auto_start;
    logic                    rec_valid;
    logic [READ_LATENCY:0]   reads_in_flight;
    logic                    copy_good;
    logic                    copy_used;
    logic [24:0]             recovered_pointer;
    pointer_flags_t          recovered_flags;
    logic                    recovered_wrapped;
    logic [24:0]             recovered_position;
    logic                    recovered_triggered;
    logic [31:0]             recovered_number;
    logic [3:0]              incoming_kind;
    logic [3:0]              incoming_tag;
    logic [23:0]             incoming_time;
    logic [23:0]             incoming_upper;
    logic [6:0]              incoming_parity;
    logic                    scrub_result;
    logic                    scrub_fixed;
  } copy_inputs_t;

  copy_inputs_t shared_inputs;

  assign shared_inputs = '{
    stop_request:         self_refresh_request || reset_request_sync,
    hold_request:         hold_request,
    arm:                  arm,
    auto_start:           auto_start,
    rec_valid:            rec_valid,
    reads_in_flight:      {read_pending, stage_read},
    copy_good:            copy_good,
    copy_used:            copy_used,
    recovered_pointer:    recovered_fields.pointer,
    recovered_flags:      recovered_flags,
    recovered_wrapped:    recovered_fields.wrapped,
    recovered_position:   recovered_fields.position,
    recovered_triggered:  recovered_fields.triggered,
    recovered_number:     recovered_fields.number,
    incoming_kind:        incoming_kind,
    incoming_tag:         incoming_tag,
    incoming_time:        incoming_time,
    incoming_upper:       incoming_upper,
    incoming_parity:      incoming_parity,
    scrub_result:         scrub_result,
    scrub_fixed:          scrub_fixed
  };

  // next values of the fields that a record write sets, from the copy's record instance
  typedef struct packed {
    logic        triggered;
    logic [24:0] trigger_position;
    logic        descriptor_due;
    logic [23:0] last_time;
    logic [23:0] upper_time;
  } record_fields_t;

  // next state of one control copy, from its own vote
  // Every field but the decisions follows the decisions of the previous
  // cycle, which are registered. The decisions exclude each other, so each
  // field below is an OR of the values its decisions select.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic ctrl_t advance(input ctrl_t now, input action_t decided, input copy_inputs_t shared,
                                    input record_fields_t record);
    ctrl_t          n;
    action_t        a;
    pointer_flags_t advanced_flags;
    logic [13:0]    timer_count;
    logic [4:0]     settle_count;
    logic [3:0]     step_count;
    logic [24:0]    pointer_count;
    logic           write_record;
    logic           write_last_column;
    logic           timer_load;
    logic [13:0]    timer_value;
    logic           step_clear;
    logic           step_advance;
    logic           in_run;
    logic           wait_state;
    logic           refresh_running;
    logic           close_for_refresh;
    logic           acceptable;
    logic           accepted;
    logic           leaving;
    logic           taken;
    logic           leave;
    logic [12:0]    target;
    logic [12:0]    after_descriptor;
    logic [12:0]    after_refresh;
    logic           kind_ok;
    logic           holding;
    logic           time_ok;
    logic           upper_ok;
    logic           scrub_timer_load;
    logic           capturing;
    logic [13:0]    scrub_timer_value;

    a = now.action;

    // parity of the fields taken from the oldest input register
    kind_ok  = ^{shared.incoming_kind, shared.incoming_tag} == shared.incoming_parity[6];
    time_ok  = {^shared.incoming_time[23:16], ^shared.incoming_time[15:8], ^shared.incoming_time[7:0]}
               == shared.incoming_parity[5:3];
    upper_ok = {^shared.incoming_upper[23:16], ^shared.incoming_upper[15:8], ^shared.incoming_upper[7:0]}
               == shared.incoming_parity[2:0];

    timer_count   = now.timer - 14'(!now.timer_zero);
    settle_count  = (now.settle == 5'h1f) ? now.settle : now.settle + 5'd1;
    step_count    = now.step + 4'd1;
    pointer_count = now.pointer_flags.last_word ? 25'd0 : now.pointer + 25'd1;

    // flags of the word after the pointer
    advanced_flags.first_column     = now.pointer_flags.last_column;
    advanced_flags.column_3         = now.pointer[9:0] == 10'd2;
    advanced_flags.column_from_4    = column_at_least(now.pointer[9:0], 10'd3) && !now.pointer_flags.last_column;
    advanced_flags.column_999       = now.pointer[9:0] == 10'd998;
    advanced_flags.column_from_1000 = column_at_least(now.pointer[9:0], 10'd999) && !now.pointer_flags.last_column;
    advanced_flags.last_column      = now.pointer[9:0] == 10'd1022;
    advanced_flags.last_word        = now.pointer == USABLE_WORDS - 25'd2;

    write_record      = a.run_record;
    write_last_column = a.run_write && now.pointer_flags.last_column;
    in_run            = now.state[S_RUN];
    wait_state        = now.state[S_IDLE] || now.state[S_HOLD];
    close_for_refresh = now.reason == CLOSE_FOR_REFRESH;
    refresh_running   = !(now.state[S_INIT_WAIT] || now.state[S_INIT_CKE] || now.state[S_INIT_PRECHARGE] ||
                          now.state[S_INIT_REFRESH] || now.state[S_INIT_MODE] || now.state[S_SELF_REFRESH]);

    n = now;

    n.action = decided;

    // state transitions
    // The transitions exclude each other, so the next state is the present
    // one when none is taken, or else the OR of the targets of the one taken.
    after_descriptor = now.self_refresh_after ? only(S_SELF_REFRESH)
                     : now.descriptor_state == DESCRIPTOR_RUNNING ? only(S_RUN) : only(S_HOLD);
    after_refresh    = now.descriptor_state == DESCRIPTOR_RUNNING ? only(S_RUN)
                     : now.descriptor_state == DESCRIPTOR_IDLE ? only(S_IDLE) : only(S_HOLD);

    leave  = a.run_close || a.leave_for_self_refresh || a.leave_for_refresh || a.start || a.unknown ||
             a.init_done || a.init_precharge || a.init_refresh || a.init_mode || a.init_open_descriptor ||
             a.read_done || a.close_rows || a.refresh_return || a.write_done;
    target = ({13{a.run_close || a.leave_for_self_refresh || a.leave_for_refresh || a.start}} & only(S_CLOSE))
           | ({13{a.unknown}}              & only(S_INIT_WAIT))
           | ({13{a.init_done}}            & only(S_INIT_CKE))
           | ({13{a.init_precharge}}       & only(S_INIT_PRECHARGE))
           | ({13{a.init_refresh}}         & only(S_INIT_REFRESH))
           | ({13{a.init_mode}}            & only(S_INIT_MODE))
           | ({13{a.init_open_descriptor}} & only(S_DESC_READ))
           | ({13{a.read_done}}            & (now.recovered ? only(S_DESC_WRITE) : only(S_IDLE)))
           | ({13{a.close_rows}}           & (close_for_refresh ? only(S_REFRESH) : only(S_DESC_WRITE)))
           | ({13{a.refresh_return}}       & after_refresh)
           | ({13{a.write_done}}           & after_descriptor);
    n.state = leave ? target : now.state;

    // why the rows are being closed, and what the descriptor records
    // A stop for the descriptor after a TRIGGER record holds the capture only
    // when the hold is still wanted as the rows close, and otherwise writes
    // the descriptor as RUNNING and returns to the row.
    holding = !now.descriptor_due || (shared.hold_request && now.settle >= 5'(HOLD_SETTLE));
    if (a.run_close) begin
      n.reason = shared.stop_request ? CLOSE_FOR_SELF_REFRESH
               : now.refresh_due     ? CLOSE_FOR_REFRESH
                                     : CLOSE_FOR_DESCRIPTOR;
      if (shared.stop_request) begin
        n.descriptor_state   = DESCRIPTOR_SUSPENDED;
        n.self_refresh_after = 1'b1;
      end else if (!now.refresh_due && holding) begin
        n.descriptor_state   = DESCRIPTOR_HELD;
        n.self_refresh_after = 1'b0;
      end
    end else if (a.leave_for_self_refresh) begin
      n.reason             = CLOSE_FOR_SELF_REFRESH;
      n.self_refresh_after = 1'b1;
    end else if (a.leave_for_refresh) begin
      n.reason = CLOSE_FOR_REFRESH;
    end else if (a.start) begin
      n.reason             = CLOSE_FOR_DESCRIPTOR;
      n.descriptor_state   = DESCRIPTOR_RUNNING;
      n.self_refresh_after = 1'b0;
    end else if (a.recover) begin
      n.descriptor_state = DESCRIPTOR_HELD;
    end

    // command timer, loaded only with values above zero
    timer_load  = write_last_column || a.run_close || a.run_open || a.init_open_descriptor || a.write_open ||
                  a.init_precharge || a.read_done || a.close_rows || a.write_done || a.init_refresh ||
                  a.init_refresh_again || a.refresh_issue || a.write_last ||
                  a.init_settle || a.init_done || a.init_mode;
    timer_value = ({14{write_last_column}}                                              & 14'(T_WR - 1))
                | ({14{a.run_close}}                                                    & 14'd5)
                | ({14{a.run_open || a.init_open_descriptor || a.write_open}}           & 14'(T_RCD - 1))
                | ({14{a.init_precharge || a.read_done || a.close_rows || a.write_done}} & 14'(T_RP - 1))
                | ({14{a.init_refresh || a.init_refresh_again || a.refresh_issue}}      & 14'(T_RFC - 1))
                | ({14{a.write_last}}                                                   & 14'(T_WR))
                | ({14{a.init_settle}}                                                  & 14'(INIT_WAIT))
                | ({14{a.init_done}}                                                    & 14'(CKE_WAIT))
                | ({14{a.init_mode}}                                                    & 14'(T_MRD - 1));

    // scrub burst: tRCD after the open, the read latency after the last read, tRP after the close
    // Every read loads the wait, so that no compare of the step lies in the timer's path.
    scrub_timer_load  = a.scrub_open || a.scrub_close || a.scrub_read;
    scrub_timer_value = ({14{a.scrub_open}}  & 14'(T_RCD - 1))
                      | ({14{a.scrub_read}}  & 14'(SCRUB_WAIT))
                      | ({14{a.scrub_close}} & 14'(T_RP - 1));
    timer_load  = timer_load || scrub_timer_load;
    timer_value = timer_value | ({14{scrub_timer_load}} & scrub_timer_value);

    n.timer      = timer_load ? timer_value : timer_count;
    n.timer_zero = !timer_load && (now.timer_zero || now.timer == 14'd1);

    // refresh timer, running once the device is initialized
    if (refresh_running) begin
      if (now.refresh_timer == 10'd0) begin
        n.refresh_timer = 10'(REFRESH_INTERVAL);
        n.refresh_due   = 1'b1;
      end else begin
        n.refresh_timer = now.refresh_timer - 10'd1;
      end
    end
    if (a.init_open_descriptor) n.refresh_timer = 10'(REFRESH_INTERVAL);
    if (a.refresh_issue)        n.refresh_due   = 1'b0;

    if (a.init_refresh)       n.refresh_count = 3'd0;
    if (a.init_refresh_again) n.refresh_count = now.refresh_count + 3'd1;

    // scrub schedule, a burst due every SCRUB_INTERVAL cycles whether or not the last one has gone
    // A capture holds the schedule at its start, so that the first burst
    // after it keeps the interval to the next one.
    capturing     = now.descriptor_state == DESCRIPTOR_RUNNING;
    n.scrub_timer = (capturing || now.scrub_timer == 8'd0) ? 8'(SCRUB_INTERVAL - 1) : now.scrub_timer - 8'd1;
    n.scrub_due   = !capturing &&
                    ((SCRUB_INTERVAL != 0 && now.scrub_timer == 8'd0) || (now.scrub_due && !a.scrub_open));

    // scrub burst: the words' outcomes shift in as they arrive, in column
    // order, and shift out as the burst passes over the words to write them
    // back. The burst's address advances by the close decision as a carry,
    // which keeps a multiplexer off each bit.
    n.scrubbing     = a.scrub_open || (now.scrubbing && !(a.scrub_close || a.unknown));
    n.scrub_passing = a.scrub_next || (now.scrub_passing && !(a.scrub_open || a.scrub_close));
    n.scrub_fix     = a.scrub_open          ? 8'd0
                    : shared.scrub_result   ? {shared.scrub_fixed, now.scrub_fix[7:1]}
                    : a.scrub_next          ? {1'b0, now.scrub_fix[7:1]}
                                            : now.scrub_fix;
    n.scrub_pointer = now.scrub_pointer + 22'(a.scrub_close);

    // write pointer and its flags
    if (a.run_write) begin
      n.pointer       = pointer_count;
      n.pointer_flags = advanced_flags;
      n.wrapped       = now.wrapped || now.pointer_flags.last_word;
    end else if (a.recover) begin
      n.pointer       = shared.recovered_pointer;
      n.pointer_flags = shared.recovered_flags;
      n.wrapped       = shared.recovered_wrapped;
    end else if (a.start) begin
      n.pointer       = 25'd0;
      n.pointer_flags = flags_of(25'd0);
      n.wrapped       = 1'b0;
    end

    // trigger position and record times
    n.triggered        = record.triggered;
    n.trigger_position = record.trigger_position;
    n.descriptor_due   = record.descriptor_due;
    n.last_time        = record.last_time;
    n.upper_time       = record.upper_time;

    // doubts about the record times
    // A failed parity is noted in a flag of its own, which keeps the checks
    // off the wide enables. A record whose kind byte fails may have been a
    // TIMEBASE or EPOCH, so it leaves the upper bits in doubt until the next
    // good one. A record marked further up may carry a wrong time with good
    // parity, so its mark counts as a failure of the fields that it sets.
    if (write_record) begin
      n.time_lost = !time_ok || shared.incoming_tag[0];
      if (!kind_ok)
        n.upper_lost = 1'b1;
      else if (shared.incoming_kind == KIND_TIMEBASE)
        n.upper_lost = !upper_ok || shared.incoming_tag[0];
      else if (shared.incoming_kind == KIND_EPOCH)
        n.upper_lost = shared.incoming_tag[0];
    end else if (a.recover) begin
      n.upper_lost = 1'b0;
    end else if (a.start) begin
      n.upper_lost = 1'b0;
      n.time_lost  = 1'b0;
    end

    // open rows: at the last column move to the row opened ahead
    n.row_open    = (write_last_column && now.next_open) || a.run_open || a.write_open ||
                    (now.row_open && !(write_last_column || a.start || a.close_rows || a.write_done));
    n.next_open   = a.run_open_next ||
                    (now.next_open && !(write_last_column || a.start || a.close_rows));
    n.old_pending = write_last_column ||
                    (now.old_pending && !(a.run_close_old || a.start || a.close_rows));
    if (write_last_column) n.old_bank = now.pointer[11:10];

    // descriptor word index
    step_clear   = a.init_open_descriptor || a.read_done || a.write_done || (a.close_rows && !close_for_refresh) ||
                   a.scrub_close;
    step_advance = a.read_descriptor || a.write_descriptor || a.scrub_read || a.scrub_next;
    n.step = ({4{step_advance}}                                               & step_count)
           | ({4{a.self_refresh_issue}}                                       & 4'd1)
           | ({4{!(step_clear || step_advance || a.self_refresh_issue)}}      & now.step);

    // idle count while running, and settling counts at start-up
    // While running, only idle cycles after the hold request count, so that a
    // record sent before the trigger unit's DONE has crossed the record FIFO
    // before the capture is held.
    n.settle = ({5{in_run && !now.record_held && shared.hold_request}} & settle_count)
             | ({5{a.read_settle}}              & settle_count)
             | ({5{a.init_settle}}              & 5'd1)
             | ({5{!(in_run || a.read_settle || a.init_settle || a.init_done ||
                     a.init_open_descriptor || a.read_done)}} & now.settle);

    // Decisions other than writes are taken every second cycle, so that one
    // never sees the state before its predecessor applies. This costs a
    // cycle now and then, where a test of all registered decisions would
    // cost logic levels in every decision.
    n.phase = !now.phase;

    // stop of a running capture, taken a cycle after its cause
    n.stop = shared.stop_request || now.refresh_due || now.descriptor_due ||
             (shared.hold_request && now.settle >= 5'(HOLD_SETTLE));

    if (a.recover)    n.recovered = 1'b1;
    else if (a.start) n.recovered = 1'b0;

    // capture number, counted at a start and kept from a descriptor copy that is used
    if (a.start)
      n.capture_number = now.capture_number + 32'd1;
    else if (shared.copy_used && now.state[S_DESC_READ])
      n.capture_number = shared.recovered_number;

    // start commands: taken in IDLE and HELD, also while a refresh runs from them
    acceptable = (wait_state && !a.start) ||
                 ((now.state[S_CLOSE] || now.state[S_REFRESH]) && close_for_refresh &&
                  now.descriptor_state != DESCRIPTOR_RUNNING);
    accepted   = acceptable && (shared.arm || (shared.auto_start && now.state[S_IDLE] && !now.start_pending));
    n.start_pending = accepted || (now.start_pending && !a.start);
    n.start_taken   = accepted;
    n.refused       = (shared.arm && !acceptable) || (now.refused && !accepted);

    // input registers: the oldest record leaves when it is written or discarded
    // Records that arrive once a start is accepted wait for it, also behind a scrub burst.
    leaving        = write_record || (wait_state && now.record_held && !now.start_pending);
    taken          = shared.rec_valid && !now.record_spare;
    n.record_held  = now.record_spare || taken || (now.record_held && !leaving);
    n.record_spare = (now.record_spare && !leaving) || (now.record_held && !leaving && taken);
    n.input_read   = now.input_read ^ leaving;
    n.input_write  = now.input_write ^ taken;

    return n;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // triplicated control, each copy with its own decisions and next state
  logic [CTRL_BITS-1:0] ctrl_q [3];
  logic [CTRL_BITS-1:0] ctrl_voted [3];
  logic [2:0]           ctrl_mismatch;
  logic [2:0][31:0]     written_q;
  logic [2:0][31:0]     written_voted;
  logic [2:0]           written_mismatch;

  assign c   = ctrl_voted[0];
  assign act = c.action;

  for (genvar k = 0; k < 3; k++) begin : gen_copy
    ctrl_t        voted_copy;
    ctrl_t        next_copy;
    action_t      decided;
    copy_inputs_t   own;
    record_fields_t record_next;
    logic [31:0]    written_next;

    assign voted_copy = ctrl_voted[k];

    sdram_copy_inputs #(.WIDTH($bits(copy_inputs_t))) inputs (
      .shared (shared_inputs),
      .own    (own)
    );

    // decisions, in a kept instance
    // Synthesis maps the logic of one module only as shallow as its slowest
    // path needs, so the decisions and the fields below are kept apart from
    // the rest of the next state to be mapped in three or four LUT levels.
    sdram_capture_decide #(.READ_SETTLE(READ_SETTLE), .READ_LATENCY(READ_LATENCY)) decide (
      .state                  (voted_copy.state),
      .timer_zero             (voted_copy.timer_zero),
      .settle                 (voted_copy.settle),
      .refresh_due            (voted_copy.refresh_due),
      .refresh_count          (voted_copy.refresh_count),
      .step                   (voted_copy.step),
      .row_open               (voted_copy.row_open),
      .next_open              (voted_copy.next_open),
      .old_pending            (voted_copy.old_pending),
      .first_column           (voted_copy.pointer_flags.first_column),
      .column_3               (voted_copy.pointer_flags.column_3),
      .column_from_4          (voted_copy.pointer_flags.column_from_4),
      .column_999             (voted_copy.pointer_flags.column_999),
      .column_from_1000       (voted_copy.pointer_flags.column_from_1000),
      .last_column            (voted_copy.pointer_flags.last_column),
      .recovered              (voted_copy.recovered),
      .stop                   (voted_copy.stop),
      .start_pending          (voted_copy.start_pending),
      .stop_request           (own.stop_request),
      .record_held            (voted_copy.record_held),
      .record_spare           (voted_copy.record_spare),
      .rec_valid              (own.rec_valid),
      .reads_in_flight        (own.reads_in_flight),
      .copy_good              (own.copy_good),
      .phase                  (voted_copy.phase),
      .writing                (voted_copy.action.run_write),
      .scrub_due              (voted_copy.scrub_due),
      .scrubbing              (voted_copy.scrubbing),
      .scrub_passing          (voted_copy.scrub_passing),
      .scrub_fix              (voted_copy.scrub_fix),
      .scrub_reading          (voted_copy.action.scrub_read),
      .run_write              (decided.run_write),
      .run_record             (decided.run_record),
      .run_close              (decided.run_close),
      .run_open               (decided.run_open),
      .run_close_old          (decided.run_close_old),
      .run_open_next          (decided.run_open_next),
      .init_settle            (decided.init_settle),
      .init_done              (decided.init_done),
      .init_precharge         (decided.init_precharge),
      .init_refresh           (decided.init_refresh),
      .init_refresh_again     (decided.init_refresh_again),
      .init_mode              (decided.init_mode),
      .init_open_descriptor   (decided.init_open_descriptor),
      .read_descriptor        (decided.read_descriptor),
      .read_settle            (decided.read_settle),
      .read_done              (decided.read_done),
      .recover                (decided.recover),
      .leave_for_self_refresh (decided.leave_for_self_refresh),
      .leave_for_refresh      (decided.leave_for_refresh),
      .start                  (decided.start),
      .close_rows             (decided.close_rows),
      .refresh_issue          (decided.refresh_issue),
      .refresh_return         (decided.refresh_return),
      .write_open             (decided.write_open),
      .write_descriptor       (decided.write_descriptor),
      .write_last             (decided.write_last),
      .write_done             (decided.write_done),
      .self_refresh_issue     (decided.self_refresh_issue),
      .scrub_open             (decided.scrub_open),
      .scrub_read             (decided.scrub_read),
      .scrub_next             (decided.scrub_next),
      .scrub_close            (decided.scrub_close),
      .unknown                (decided.unknown)
    );

    // fields that a record write sets, in a kept instance
    sdram_capture_record record (
      .write_record          (voted_copy.action.run_record),
      .recover               (voted_copy.action.recover),
      .start                 (voted_copy.action.start),
      .write_done            (voted_copy.action.write_done),
      .pointer               (voted_copy.pointer),
      .triggered             (voted_copy.triggered),
      .trigger_position      (voted_copy.trigger_position),
      .descriptor_due        (voted_copy.descriptor_due),
      .last_time             (voted_copy.last_time),
      .upper_time            (voted_copy.upper_time),
      .kind                  (own.incoming_kind),
      .tag                   (own.incoming_tag),
      .kind_parity           (own.incoming_parity[6]),
      .time_field            (own.incoming_time),
      .upper_field           (own.incoming_upper),
      .recovered_triggered   (own.recovered_triggered),
      .recovered_position    (own.recovered_position),
      .triggered_next        (record_next.triggered),
      .trigger_position_next (record_next.trigger_position),
      .descriptor_due_next   (record_next.descriptor_due),
      .last_time_next        (record_next.last_time),
      .upper_time_next       (record_next.upper_time)
    );

    assign next_copy = advance(voted_copy, decided, own, record_next);

    tmr_reg #(.WIDTH(CTRL_BITS), .RESET_VALUE(reset_control()), .REPORT_MISMATCH(k == 0)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (ctrl_q[(k + 1) % 3]),
      .copy_b   (ctrl_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (next_copy),
      .q        (ctrl_q[k]),
      .voted    (ctrl_voted[k]),
      .mismatch (ctrl_mismatch[k])
    );

    // record counter
    // Select the incremented count rather than add the write decision as a
    // carry, which would run it through the whole carry chain.
    always_comb begin
      if (voted_copy.action.start) written_next = 32'd0;
      else if (voted_copy.action.run_record)
        written_next = written_voted[k] + 32'd1;
      else
        written_next = written_voted[k];
    end

    tmr_reg #(.WIDTH(32), .REPORT_MISMATCH(k == 0)) written (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (written_q[(k + 1) % 3]),
      .copy_b   (written_q[(k + 2) % 3]),
      .load     (1'b1),
      .next     (written_next),
      .q        (written_q[k]),
      .voted    (written_voted[k]),
      .mismatch (written_mismatch[k])
    );
  end

  assign records_written = written_voted[0];

  // input register addresses, equal to the voted fields of the same cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      read_slot  <= gen_copy[0].next_copy.input_read;
      write_slot <= gen_copy[0].next_copy.input_write;
    end
  end

  if (INIT_WAIT < 1) begin : gen_init_wait_check
    $error("sdram_capture: INIT_WAIT must be above zero");
  end

  if (SCRUB_INTERVAL < 0 || SCRUB_INTERVAL > 255) begin : gen_scrub_interval_check
    $error("sdram_capture: SCRUB_INTERVAL must be 0 to 255");
  end

  // write-back of the word the burst passes over, when its flag is set
  logic scrub_write;
  assign scrub_write = act.scrub_next && c.scrub_fix[0];

  // scrub counters, single registers
  // The event counters clear synchronously, so that the clear and the domain
  // reset share each flip-flop's reset pin, and the domain reset lasts for
  // cycles of a running clock. An event in the cycle of a clear sets bit 0.
  // The carry out of the increment is the saturation.
  logic [32:0] corrected_next;
  logic [32:0] uncorrectable_next;

  assign corrected_next     = {1'b0, scrub_corrected_count} + 33'd1;
  assign uncorrectable_next = {1'b0, scrub_uncorrectable_count} + 33'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                 scrub_passes <= '0;
    else if (act.scrub_close && &c.scrub_pointer) scrub_passes <= scrub_passes + 32'd1;
  end

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst || scrub_corrected_clear)                   scrub_corrected_count[31:1] <= '0;
    else if (scrub_write && !corrected_next[32])        scrub_corrected_count[31:1] <= corrected_next[31:1];
    if (rst)                                            scrub_corrected_count[0] <= 1'b0;
    else if (scrub_corrected_clear)                     scrub_corrected_count[0] <= scrub_write;
    else if (scrub_write && !corrected_next[32])        scrub_corrected_count[0] <= corrected_next[0];

    if (rst || scrub_uncorrectable_clear)               scrub_uncorrectable_count[31:1] <= '0;
    else if (scrub_bad && !uncorrectable_next[32])      scrub_uncorrectable_count[31:1] <= uncorrectable_next[31:1];
    if (rst)                                            scrub_uncorrectable_count[0] <= 1'b0;
    else if (scrub_uncorrectable_clear)                 scrub_uncorrectable_count[0] <= scrub_bad;
    else if (scrub_bad && !uncorrectable_next[32])      scrub_uncorrectable_count[0] <= uncorrectable_next[0];
  end
  /* verilator lint_on SYNCASYNCNET */

  // commands of the decisions that apply, from copy 0
  logic        open_descriptor;
  logic        precharge_all;
  logic        any_refresh;
  logic        descriptor_column;
  logic [3:0]  cmd_change;
  logic [3:0]  cmd;
  logic [1:0]  cmd_bank;
  logic [12:0] cmd_address;
  logic [71:0] cmd_data;
  logic        scrub_command;

  assign open_descriptor   = act.init_open_descriptor || act.write_open;
  assign precharge_all     = act.init_precharge || act.read_done || act.close_rows || act.write_done ||
                             act.scrub_close;
  assign any_refresh       = act.init_refresh || act.init_refresh_again || act.refresh_issue || act.self_refresh_issue;
  assign descriptor_column = act.read_descriptor || act.write_descriptor;
  assign scrub_command     = act.scrub_open || act.scrub_read || scrub_write;

  // commands are coded as their difference from NOP
  assign cmd_change = ({4{act.run_write || act.write_descriptor || scrub_write}}     & (CMD_WRITE ^ CMD_NOP))
                    | ({4{act.run_open || act.run_open_next || open_descriptor ||
                          act.scrub_open}}                                           & (CMD_ACTIVE ^ CMD_NOP))
                    | ({4{act.run_close_old || precharge_all}}                       & (CMD_PRECHARGE ^ CMD_NOP))
                    | ({4{any_refresh}}                                              & (CMD_REFRESH ^ CMD_NOP))
                    | ({4{act.init_mode}}                                            & (CMD_MODE ^ CMD_NOP))
                    | ({4{act.read_descriptor || act.scrub_read}}                    & (CMD_READ ^ CMD_NOP));

  assign cmd         = CMD_NOP ^ cmd_change;
  assign cmd_bank    = ({2{act.run_write || act.run_open}}          & pointer_bank)
                     | ({2{act.run_close_old}}                      & c.old_bank)
                     | ({2{act.run_open_next}}                      & following[1:0])
                     | ({2{open_descriptor || descriptor_column}}   & DESCRIPTOR_BASE[11:10])
                     | ({2{scrub_command}}                          & c.scrub_pointer[11:10]);
  assign cmd_address = ({13{act.run_write}}                         & {3'b000, pointer_column})
                     | ({13{act.run_open}}                          & pointer_row)
                     | ({13{act.run_open_next}}                     & following[14:2])
                     | ({13{precharge_all}}                         & 13'h0400)
                     | ({13{act.init_mode}}                         & MODE_VALUE)
                     | ({13{open_descriptor}}                       & DESCRIPTOR_BASE[24:12])
                     | ({13{descriptor_column}}                     & {3'b000, c.step[3:2], 6'd0, c.step[1:0]})
                     | ({13{act.scrub_open}}                        & c.scrub_pointer[24:12])
                     | ({13{act.scrub_read || scrub_write}}         & {3'b000, c.scrub_pointer[9:3], c.step[2:0]});

  // data word of the write, from registers only
  // The stage loads it in every cycle, so no decision is in its path. The
  // SDRAM takes the data only with a write command, which leaves the stage
  // in the same cycle.
  assign cmd_data = c.state[S_DESC_WRITE]           ? {descriptor_check[c.step[1:0]], descriptor_word[c.step[1:0]]}
                  : c.scrubbing                     ? scrub_words[c.step[2:0]]
                  : c.pointer_flags.first_column    ? {block_check, block_timebase}
                                                    : held_word;

  // command stage
  // CKE falls with the self-refresh command itself and stays low after it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_cmd        <= CMD_NOP;
      stage_bank       <= 2'd0;
      stage_address    <= 13'd0;
      stage_write      <= 1'b0;
      stage_read       <= 1'b0;
      stage_read_index <= 4'd0;
      stage_scrub      <= 1'b0;
      stage_scrub_column <= 3'd0;
      stage_cke        <= 1'b0;
      stage_dqm        <= 1'b1;
    end else begin
      stage_cmd        <= cmd;
      stage_bank       <= cmd_bank;
      stage_address    <= cmd_address;
      stage_write      <= act.run_write || act.write_descriptor || scrub_write;
      stage_read       <= act.read_descriptor;
      stage_read_index <= act.read_descriptor ? c.step : 4'd0;
      stage_scrub      <= act.scrub_read;
      stage_scrub_column <= c.step[2:0];
      stage_cke        <= !(c.state[S_INIT_WAIT] ||
                            (c.state[S_SELF_REFRESH] && (act.self_refresh_issue || c.step != 4'd0)));
      stage_dqm        <= c.state[S_INIT_WAIT];
    end
  end

  always_ff @(posedge clk) stage_data <= cmd_data;

  // DQM registers, one for each pin
  // Each pin takes the stage register through its own output of a kept
  // instance, so that synthesis keeps the 9 registers apart and each can be
  // placed beside its pad.
  logic [8:0] dqm_next;

  sdram_copy_inputs #(.WIDTH(9)) dqm_inputs (
    .shared ({9{stage_dqm}}),
    .own    (dqm_next)
  );

  // output registers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sdram_cke    <= 1'b0;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_NOP;
      sdram_ba     <= 2'd0;
      sdram_a      <= 13'd0;
      sdram_dqm    <= '1;
      sdram_dq_out <= '0;
      sdram_dq_oe  <= 1'b0;
    end else begin
      sdram_cke    <= stage_cke;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= stage_cmd;
      sdram_ba     <= stage_bank;
      sdram_a      <= stage_address;
      sdram_dqm    <= dqm_next;
      sdram_dq_out <= stage_data;
      sdram_dq_oe  <= stage_write;
    end
  end

  // ready for the domain reset once CKE is low at the pins, in self-refresh or before start-up
  always_ff @(posedge clk or posedge rst) begin
    if (rst) reset_ready <= 1'b0;
    else     reset_ready <= !sdram_cke && !stage_cke &&
                            (c.state[S_INIT_WAIT] || (c.state[S_SELF_REFRESH] && c.step != 4'd0));
  end

  // encode the one-hot state as its code
  always_comb begin
    state_out = '0;
    for (int i = 0; i < 13; i++) if (c.state[i]) state_out |= 4'(i);
  end

  // the CAPTURE_STATE code
  // A capture that stops for self-refresh shows HELD until the devices are in it.
  always_comb begin
    if (c.state[S_SELF_REFRESH])
      reported_state = 3'd4;
    else if (c.state[S_INIT_WAIT] || c.state[S_INIT_CKE] || c.state[S_INIT_PRECHARGE] || c.state[S_INIT_REFRESH] ||
             c.state[S_INIT_MODE] || c.state[S_DESC_READ] || c.state == '0)
      reported_state = 3'd0;
    else if (c.descriptor_state == DESCRIPTOR_SUSPENDED)
      reported_state = DESCRIPTOR_HELD;
    else
      reported_state = c.descriptor_state;
  end

  assign write_pointer    = c.pointer;
  assign wrapped          = c.wrapped;
  assign triggered        = c.triggered;
  assign trigger_position = c.trigger_position;
  assign recovered        = c.recovered;
  assign copies_differed  = differed;
  assign capture_number   = c.capture_number;
  assign start_accepted   = c.start_taken;
  assign command_refused  = c.refused;
  assign vote_mismatch    = |{ctrl_mismatch, written_mismatch};
  assign scrub_address    = {c.scrub_pointer, 3'b000};

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // The check bits encoded ahead must match the word written.
  always @(posedge clk) begin
    if (!rst && sdram_dq_oe && sdram_dq_out[71:64] != secded_encode(sdram_dq_out[63:0]))
      $error("sdram_capture: check bits %02x do not match word %016x", sdram_dq_out[71:64], sdram_dq_out[63:0]);
  end

  // A scrub burst must pass over its words or close after the last result
  // of its reads has reached the copies.
  always @(posedge clk) begin
    if (!rst && (gen_copy[0].decided.scrub_next || gen_copy[0].decided.scrub_close) &&
        (stage_scrub || scrub_pending != '0 || scrub_result))
      $error("sdram_capture: scrub burst passes over its words with a read in flight");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule

/* verilator lint_off DECLFILENAME */

// Fields that a record write sets, one control copy
(* keep_hierarchy *)
module sdram_capture_record
  import eltanin_pkg::*;
(
  input  logic        write_record,
  input  logic        recover,
  input  logic        start,
  input  logic        write_done,
  input  logic [24:0] pointer,
  input  logic        triggered,
  input  logic [24:0] trigger_position,
  input  logic        descriptor_due,
  input  logic [23:0] last_time,
  input  logic [23:0] upper_time,
  input  logic [3:0]  kind,
  input  logic [3:0]  tag,
  input  logic        kind_parity,
  input  logic [23:0] time_field,
  input  logic [23:0] upper_field,
  input  logic        recovered_triggered,
  input  logic [24:0] recovered_position,
  output logic        triggered_next,
  output logic [24:0] trigger_position_next,
  output logic        descriptor_due_next,
  output logic [23:0] last_time_next,
  output logic [23:0] upper_time_next
);

  logic trigger_record;
  logic trigger_ok;

  // trigger records
  // Every TRIGGER record moves the position and asks for a descriptor write.
  // One whose kind byte fails its parity sets the position only while none is
  // valid, and leaves it not valid. The kind bits of a TRIGGER record have a
  // known parity, so its kind byte is checked on the tag and the parity bit.
  assign trigger_record      = write_record && kind == KIND_TRIGGER;
  assign trigger_ok          = ^{KIND_TRIGGER, tag} == kind_parity;
  assign descriptor_due_next = (trigger_record && trigger_ok) || (descriptor_due && !write_done);

  always_comb begin
    if (trigger_record && (trigger_ok || !triggered)) begin
      triggered_next        = trigger_ok;
      trigger_position_next = pointer;
    end else if (recover) begin
      triggered_next        = recovered_triggered;
      trigger_position_next = recovered_position;
    end else if (start) begin
      triggered_next        = 1'b0;
      trigger_position_next = 25'd0;
    end else begin
      triggered_next        = triggered;
      trigger_position_next = trigger_position;
    end
  end

  // times of the records, for the block TIMEBASE and the descriptor
  // The times load as the kind says, whatever its parity.
  always_comb begin
    last_time_next  = last_time;
    upper_time_next = upper_time;
    if (write_record) begin
      last_time_next = time_field;
      if (kind == KIND_TIMEBASE) upper_time_next = upper_field;
      if (kind == KIND_EPOCH)    upper_time_next = 24'd0;
    end else if (recover) begin
      upper_time_next = 24'd0;
    end else if (start) begin
      last_time_next  = 24'd0;
      upper_time_next = 24'd0;
    end
  end

endmodule

// Descriptor copy chosen at start-up
(* keep_hierarchy *)
module sdram_capture_choose #(
  parameter int WIDTH = 1
) (
  input  logic [2:0]            counts,
  input  logic [2:0]            agree,       // copies 0 and 1, 0 and 2, 1 and 2
  input  logic [2:0]            restoring,   // the copy's state restores a held capture
  input  logic [2:0][WIDTH-1:0] copies,
  output logic                  used,
  output logic                  restores,    // the chosen copy is used and restores a held capture
  output logic [WIDTH-1:0]      chosen_copy
);

  logic [1:0] chosen;

  // Two counting copies that agree, or the only one that counts, give the
  // descriptor. Copy 0 is given when none is used.
  always_comb begin
    used   = 1'b1;
    chosen = 2'd0;
    if (counts[0] && ((counts[1] && agree[0]) || (counts[2] && agree[1]))) chosen = 2'd0;
    else if (counts[1] && counts[2] && agree[2])                           chosen = 2'd1;
    else if (counts == 3'b001)                                             chosen = 2'd0;
    else if (counts == 3'b010)                                             chosen = 2'd1;
    else if (counts == 3'b100)                                             chosen = 2'd2;
    else                                                                   used   = 1'b0;
  end

  assign chosen_copy = copies[chosen];
  assign restores    = used && restoring[chosen];

endmodule

/* verilator lint_on DECLFILENAME */
