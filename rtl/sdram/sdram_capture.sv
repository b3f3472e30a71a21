// SDRAM capture controller
module sdram_capture
  import eltanin_pkg::*;
#(
  parameter int INIT_WAIT        = 10000,  // 100 us with CKE low
  parameter int REFRESH_INTERVAL = 750,    // 7.5 us, under the 7.8 us average
  parameter int HOLD_SETTLE      = 16
) (
  input  logic        clk,
  input  logic        rst,

  // records from the record FIFO, mark already applied
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,

  // control, already in this clock domain
  input  logic        arm,             // pulse: start a new capture
  input  logic        auto_start,      // level: start a capture from idle without a pulse
  input  logic        hold_request,    // level: post-trigger count has run out
  input  logic        self_refresh_request,

  // status
  output logic [3:0]  state_out,
  output logic [24:0] write_pointer,
  output logic        wrapped,
  output logic        triggered,
  output logic [24:0] trigger_position,
  output logic        recovered,
  output logic [31:0] records_written,
  output logic        vote_mismatch,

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
  localparam int T_XSR  = 8;
  localparam int CAS_LATENCY  = 2;
  localparam int READ_LATENCY = CAS_LATENCY + 2;  // through the falling-edge capture register

  localparam logic [24:0] USABLE_WORDS    = 25'h1ff_fc00;
  localparam logic [24:0] DESCRIPTOR_BASE = 25'h1ff_fc00;
  localparam logic [31:0] DESCRIPTOR_MAGIC = 32'h454c_5444;

  // descriptor states
  localparam logic [7:0] DESCRIPTOR_RUNNING   = 8'd1;
  localparam logic [7:0] DESCRIPTOR_HELD      = 8'd2;
  localparam logic [7:0] DESCRIPTOR_SUSPENDED = 8'd3;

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

  typedef struct packed {
    state_t        state;
    close_reason_t reason;
    logic [7:0]    descriptor_state;
    logic          self_refresh_after;
    logic [13:0]   timer;
    logic [9:0]    refresh_timer;
    logic          refresh_due;
    logic          refresh_count;
    logic [24:0]   pointer;
    logic          wrapped;
    logic          triggered;
    logic [24:0]   trigger_position;
    logic          row_open;        // the pointer's row is active and tRCD has passed
    logic          next_open;       // the following row is active
    logic [14:0]   next_row_bank;   // {row, bank} of the following row
    logic          old_pending;     // previous row still to be precharged
    logic [1:0]    old_bank;
    logic [3:0]    step;            // descriptor word index
    logic [4:0]    settle;
    logic          recovered;
    logic [23:0]   upper_time;      // timestamp bits 47:24 of the last record
    logic [23:0]   last_time;
  } ctrl_t;

  ctrl_t c, n, n_recovered;
  logic  ctrl_mismatch;
  logic  written_mismatch;

  tmr_field #(.WIDTH($bits(ctrl_t)), .RESET_VALUE('0)) u_ctrl (
    .clk      (clk),
    .rst      (rst),
    .next     (n_recovered),
    .value    (c),
    .mismatch (ctrl_mismatch)
  );

  // SDRAM word address: {row[12:0], bank[1:0], column[9:0]}
  function automatic logic [24:0] advance(input logic [24:0] pointer);
    return (pointer == USABLE_WORDS - 25'd1) ? 25'd0 : pointer + 25'd1;
  endfunction

  // descriptor words, three copies at columns 0, 256 and 512 of the top row
  logic [63:0] descriptor_word [4];
  assign descriptor_word[0] = {DESCRIPTOR_MAGIC, 16'h0001, 8'h00, c.descriptor_state};
  assign descriptor_word[1] = {c.wrapped, 38'd0, c.pointer};
  assign descriptor_word[2] = {c.triggered, 38'd0, c.trigger_position};
  assign descriptor_word[3] = {40'd0, c.upper_time};

  // read capture on the falling edge, half a cycle after the SDRAM's own edge
  logic [71:0] read_falling;
  logic [71:0] read_word;
  always_ff @(negedge clk) read_falling <= sdram_dq_in;
  always_ff @(posedge clk) read_word    <= read_falling;

  logic [READ_LATENCY-1:0] read_pending;
  logic [1:0]              read_index_pipe [READ_LATENCY];
  logic [65:0]             read_decoded;
  assign read_decoded = secded_decode(read_word);

  // command outputs
  logic [3:0]  cmd;
  logic [1:0]  cmd_bank;
  logic [12:0] cmd_address;
  logic [71:0] cmd_data;
  logic        cmd_write_data;
  logic        cmd_read;
  logic [1:0]  cmd_read_index;

  // record classification
  logic [3:0]  incoming_kind;
  logic [23:0] incoming_time;
  logic [23:0] incoming_upper;
  assign incoming_kind  = rec_data[63:60];
  assign incoming_time  = rec_data[55:32];
  assign incoming_upper = rec_data[23:0];

  logic        block_start;
  logic [63:0] block_timebase;
  assign block_start    = (c.pointer[9:0] == 10'd0);
  assign block_timebase = {KIND_TIMEBASE, 3'd0, 1'b0, c.last_time, 8'h80, c.upper_time};

  logic [1:0]  pointer_bank;
  logic [12:0] pointer_row;
  logic [9:0]  pointer_column;
  assign pointer_bank   = c.pointer[11:10];
  assign pointer_row    = c.pointer[24:12];
  assign pointer_column = c.pointer[9:0];

  logic [14:0] following_row_bank;
  assign following_row_bank = (c.pointer[24:10] == USABLE_WORDS[24:10] - 15'd1) ? 15'd0
                            : c.pointer[24:10] + 15'd1;

  always_comb begin
    n              = c;
    cmd            = CMD_NOP;
    cmd_bank       = 2'd0;
    cmd_address    = 13'd0;
    cmd_data       = '0;
    cmd_write_data = 1'b0;
    cmd_read       = 1'b0;
    cmd_read_index = 2'd0;
    rec_ready      = 1'b0;

    if (c.timer != 14'd0) n.timer = c.timer - 14'd1;

    // refresh timer runs once the device is initialized
    if (c.state > S_INIT_MODE && c.state != S_SELF_REFRESH) begin
      if (c.refresh_timer == 10'd0) begin
        n.refresh_timer = 10'(REFRESH_INTERVAL);
        n.refresh_due   = 1'b1;
      end else begin
        n.refresh_timer = c.refresh_timer - 10'd1;
      end
    end

    case (c.state)
      S_INIT_WAIT: begin
        if (c.timer == 14'd0 && c.settle == 5'd0) begin
          n.settle = 5'd1;
          n.timer  = 14'(INIT_WAIT);
        end else if (c.timer == 14'd0) begin
          n.state  = S_INIT_CKE;
          n.timer  = 14'(T_XSR);
          n.settle = 5'd0;
        end
      end

      S_INIT_CKE: begin
        if (c.timer == 14'd0) begin
          cmd         = CMD_PRECHARGE;
          cmd_address = 13'h0400;
          n.state     = S_INIT_PRECHARGE;
          n.timer     = 14'(T_RP - 1);
        end
      end

      S_INIT_PRECHARGE: begin
        if (c.timer == 14'd0) begin
          cmd             = CMD_REFRESH;
          n.state         = S_INIT_REFRESH;
          n.timer         = 14'(T_RFC - 1);
          n.refresh_count = 1'b0;
        end
      end

      S_INIT_REFRESH: begin
        if (c.timer == 14'd0) begin
          if (!c.refresh_count) begin
            cmd             = CMD_REFRESH;
            n.refresh_count = 1'b1;
            n.timer         = 14'(T_RFC - 1);
          end else begin
            cmd         = CMD_MODE;
            cmd_address = MODE_VALUE;
            n.state     = S_INIT_MODE;
            n.timer     = 14'(T_MRD - 1);
          end
        end
      end

      S_INIT_MODE: begin
        if (c.timer == 14'd0) begin
          cmd         = CMD_ACTIVE;
          cmd_bank    = DESCRIPTOR_BASE[11:10];
          cmd_address = DESCRIPTOR_BASE[24:12];
          n.state     = S_DESC_READ;
          n.timer     = 14'(T_RCD - 1);
          n.step      = 4'd0;
          n.settle    = 5'd0;
          n.refresh_timer = 10'(REFRESH_INTERVAL);
        end
      end

      // read copy 0 of the descriptor, then copies 1 and 2 if copy 0 is bad
      S_DESC_READ: begin
        if (c.timer == 14'd0 && c.step < 4'd12) begin
          cmd            = CMD_READ;
          cmd_bank       = DESCRIPTOR_BASE[11:10];
          cmd_address    = {3'b000, c.step[3:2], 6'd0, c.step[1:0]};
          cmd_read       = 1'b1;
          cmd_read_index = c.step[1:0];
          n.step         = c.step + 4'd1;
        end else if (c.step == 4'd12 && read_pending == '0 && c.settle != 5'd3) begin
          n.settle = c.settle + 5'd1;
        end else if (c.step == 4'd12 && read_pending == '0) begin
          n.settle    = 5'd0;
          cmd         = CMD_PRECHARGE;
          cmd_address = 13'h0400;
          n.timer     = 14'(T_RP - 1);
          n.state     = c.recovered ? S_HOLD : S_IDLE;
          n.step      = 4'd0;
        end
      end

      S_IDLE: begin
        rec_ready = 1'b1;
        if (self_refresh_request) begin
          n.state              = S_CLOSE;
          n.reason             = CLOSE_FOR_SELF_REFRESH;
          n.self_refresh_after = 1'b1;
        end else if (c.refresh_due && c.timer == 14'd0) begin
          n.state  = S_CLOSE;
          n.reason = CLOSE_FOR_REFRESH;
        end else if ((arm || auto_start) && c.timer == 14'd0) begin
          n.recovered        = 1'b0;
          n.pointer          = 25'd0;
          n.wrapped          = 1'b0;
          n.triggered        = 1'b0;
          n.trigger_position = 25'd0;
          n.row_open         = 1'b0;
          n.next_open        = 1'b0;
          n.old_pending      = 1'b0;
          n.upper_time       = 24'd0;
          n.last_time        = 24'd0;
          n.descriptor_state = DESCRIPTOR_RUNNING;
          n.state            = S_CLOSE;
          n.reason           = CLOSE_FOR_DESCRIPTOR;
          n.self_refresh_after = 1'b0;
        end
      end

      S_RUN: begin
        n.settle = rec_valid ? 5'd0 : ((c.settle == 5'h1f) ? c.settle : c.settle + 5'd1);
        if (self_refresh_request || c.refresh_due
            || (hold_request && c.settle >= 5'(HOLD_SETTLE))) begin
          // wait out tWR, then close every row
          if (c.timer == 14'd0) begin
            n.state  = S_CLOSE;
            n.timer  = 14'd5;
            n.reason = self_refresh_request ? CLOSE_FOR_SELF_REFRESH
                     : c.refresh_due        ? CLOSE_FOR_REFRESH
                                            : CLOSE_FOR_DESCRIPTOR;
            if (self_refresh_request) begin
              n.descriptor_state   = DESCRIPTOR_SUSPENDED;
              n.self_refresh_after = 1'b1;
            end else if (!c.refresh_due) begin
              n.descriptor_state   = DESCRIPTOR_HELD;
              n.self_refresh_after = 1'b0;
            end
          end
        end else if (!c.row_open) begin
          if (c.timer == 14'd0) begin
            cmd         = CMD_ACTIVE;
            cmd_bank    = pointer_bank;
            cmd_address = pointer_row;
            n.row_open  = 1'b1;
            n.timer     = 14'(T_RCD - 1);
          end
        end else if (c.old_pending && c.timer == 14'd0 && pointer_column >= 10'd4) begin
          cmd           = CMD_PRECHARGE;
          cmd_bank      = c.old_bank;
          n.old_pending = 1'b0;
        end else if (!c.next_open && pointer_column >= 10'd1000 && c.timer == 14'd0) begin
          cmd             = CMD_ACTIVE;
          cmd_bank        = following_row_bank[1:0];
          cmd_address     = following_row_bank[14:2];
          n.next_open     = 1'b1;
          n.next_row_bank = following_row_bank;
        end else if (c.timer == 14'd0 && rec_valid) begin
          cmd            = CMD_WRITE;
          cmd_bank       = pointer_bank;
          cmd_address    = {3'b000, pointer_column};
          cmd_write_data = 1'b1;
          if (block_start) begin
            cmd_data = {secded_encode(block_timebase), block_timebase};
          end else begin
            rec_ready = 1'b1;
            cmd_data  = {secded_encode(rec_data), rec_data};
            n.last_time = incoming_time;
            if (incoming_kind == KIND_TIMEBASE) n.upper_time = incoming_upper;
            if (incoming_kind == KIND_EPOCH)    n.upper_time = 24'd0;
            if (incoming_kind == KIND_TRIGGER && !c.triggered) begin
              n.triggered        = 1'b1;
              n.trigger_position = c.pointer;
            end
          end
          n.pointer = advance(c.pointer);
          if (advance(c.pointer) == 25'd0) n.wrapped = 1'b1;
          // last column: move to the row opened ahead
          if (pointer_column == 10'd1023) begin
            n.old_pending = 1'b1;
            n.old_bank    = pointer_bank;
            n.row_open    = c.next_open;
            n.next_open   = 1'b0;
            n.timer       = 14'(T_WR - 1);
          end
        end
      end

      // tWR has passed: precharge every bank
      S_CLOSE: begin
        if (c.timer == 14'd0) begin
          cmd           = CMD_PRECHARGE;
          cmd_address   = 13'h0400;
          n.row_open    = 1'b0;
          n.next_open   = 1'b0;
          n.old_pending = 1'b0;
          n.timer       = 14'(T_RP - 1);
          case (c.reason)
            CLOSE_FOR_REFRESH: n.state = S_REFRESH;
            default: begin
              n.state = S_DESC_WRITE;
              n.step  = 4'd0;
            end
          endcase
        end
      end

      S_REFRESH: begin
        if (c.timer == 14'd0 && c.refresh_due) begin
          cmd           = CMD_REFRESH;
          n.refresh_due = 1'b0;
          n.timer       = 14'(T_RFC - 1);
        end else if (c.timer == 14'd0) begin
          n.state = (c.descriptor_state == DESCRIPTOR_RUNNING) ? S_RUN
                  : (c.descriptor_state == 8'd0)               ? S_IDLE
                                                               : S_HOLD;
        end
      end

      // write the three descriptor copies, then close the row
      S_DESC_WRITE: begin
        if (c.timer == 14'd0) begin
          if (c.step == 4'd0 && !c.row_open) begin
            cmd         = CMD_ACTIVE;
            cmd_bank    = DESCRIPTOR_BASE[11:10];
            cmd_address = DESCRIPTOR_BASE[24:12];
            n.row_open  = 1'b1;
            n.timer     = 14'(T_RCD - 1);
          end else if (c.step < 4'd12) begin
            cmd            = CMD_WRITE;
            cmd_bank       = DESCRIPTOR_BASE[11:10];
            cmd_address    = {3'b000, c.step[3:2], 6'd0, c.step[1:0]};
            cmd_data       = {secded_encode(descriptor_word[c.step[1:0]]), descriptor_word[c.step[1:0]]};
            cmd_write_data = 1'b1;
            n.step         = c.step + 4'd1;
            if (c.step == 4'd11) n.timer = 14'(T_WR);
          end else begin
            cmd         = CMD_PRECHARGE;
            cmd_address = 13'h0400;
            n.row_open  = 1'b0;
            n.timer     = 14'(T_RP - 1);
            n.step      = 4'd0;
            if (c.self_refresh_after) begin
              n.state = S_SELF_REFRESH;
            end else if (c.descriptor_state == DESCRIPTOR_RUNNING) begin
              n.state = S_RUN;
            end else begin
              n.state = S_HOLD;
            end
          end
        end
      end

      // a held capture ignores the merged stream
      S_HOLD: begin
        rec_ready = 1'b1;
        if (self_refresh_request) begin
          n.state              = S_CLOSE;
          n.reason             = CLOSE_FOR_SELF_REFRESH;
          n.self_refresh_after = 1'b1;
        end else if (c.refresh_due && c.timer == 14'd0) begin
          n.state  = S_CLOSE;
          n.reason = CLOSE_FOR_REFRESH;
        end else if (arm && c.timer == 14'd0) begin
          n.recovered          = 1'b0;
          n.pointer            = 25'd0;
          n.wrapped            = 1'b0;
          n.triggered          = 1'b0;
          n.trigger_position   = 25'd0;
          n.row_open           = 1'b0;
          n.next_open          = 1'b0;
          n.old_pending        = 1'b0;
          n.upper_time         = 24'd0;
          n.last_time          = 24'd0;
          n.descriptor_state   = DESCRIPTOR_RUNNING;
          n.state              = S_CLOSE;
          n.reason             = CLOSE_FOR_DESCRIPTOR;
          n.self_refresh_after = 1'b0;
        end
      end

      S_SELF_REFRESH: begin
        if (c.timer == 14'd0 && c.step == 4'd0) begin
          cmd    = CMD_REFRESH;
          n.step = 4'd1;
        end
      end

      default: n.state = S_INIT_WAIT;
    endcase
  end

  // descriptor recovery at start-up: the first copy whose four words decode wins
  logic [63:0] recovered_words [4];
  logic        recovered_bad;
  logic [1:0]  read_copy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending  <= '0;
      recovered_bad <= 1'b0;
      read_copy     <= 2'd0;
      for (int i = 0; i < READ_LATENCY; i++) read_index_pipe[i] <= 2'd0;
      for (int i = 0; i < 4; i++) recovered_words[i] <= '0;
    end else begin
      read_pending       <= {read_pending[READ_LATENCY-2:0], cmd_read};
      read_index_pipe[0] <= cmd_read_index;
      for (int i = 1; i < READ_LATENCY; i++) read_index_pipe[i] <= read_index_pipe[i-1];
      if (read_pending[READ_LATENCY-1]) begin
        recovered_words[read_index_pipe[READ_LATENCY-1]] <= read_decoded[63:0];
        if (read_decoded[65:64] == ECC_UNCORRECTABLE) recovered_bad <= 1'b1;
        if (read_index_pipe[READ_LATENCY-1] == 2'd0) recovered_bad <= (read_decoded[65:64] == ECC_UNCORRECTABLE);
      end
    end
  end

  // judge a copy once its last word has arrived; feeds the triplicated state next cycle
  logic copy_done;
  logic copy_good;
  assign copy_done = read_pending[READ_LATENCY-1] && read_index_pipe[READ_LATENCY-1] == 2'd3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_good <= 1'b0;
    end else begin
      copy_good <= copy_done && !recovered_bad && read_decoded[65:64] != ECC_UNCORRECTABLE
                   && recovered_words[0][63:32] == DESCRIPTOR_MAGIC
                   && (recovered_words[0][7:0] == DESCRIPTOR_HELD
                       || recovered_words[0][7:0] == DESCRIPTOR_SUSPENDED);
      if (copy_done) read_copy <= read_copy + 2'd1;
    end
  end

  // recovered figures enter the triplicated state through its next value
  always_comb begin
    n_recovered = n;
    if (c.state == S_DESC_READ && copy_good && !c.recovered) begin
      n_recovered.recovered        = 1'b1;
      n_recovered.descriptor_state = DESCRIPTOR_HELD;
      n_recovered.wrapped          = recovered_words[1][63];
      n_recovered.pointer          = recovered_words[1][24:0];
      n_recovered.triggered        = recovered_words[2][63];
      n_recovered.trigger_position = recovered_words[2][24:0];
      n_recovered.upper_time       = recovered_words[3][23:0];
    end
  end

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
      // CKE falls with the self-refresh command itself
      sdram_cke    <= !(c.state == S_INIT_WAIT || (c.state == S_SELF_REFRESH && c.timer == 14'd0));
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= cmd;
      sdram_ba     <= cmd_bank;
      sdram_a      <= cmd_address;
      sdram_dqm    <= (c.state == S_INIT_WAIT) ? 9'h1ff : 9'h000;
      sdram_dq_out <= cmd_data;
      sdram_dq_oe  <= cmd_write_data;
    end
  end

  assign state_out        = c.state;
  assign write_pointer    = c.pointer;
  assign wrapped          = c.wrapped;
  assign triggered        = c.triggered;
  assign trigger_position = c.trigger_position;
  assign recovered        = c.recovered;
  assign vote_mismatch    = ctrl_mismatch | written_mismatch;

  // record counter
  logic [31:0] written_next;
  assign written_next = records_written + ((cmd_write_data && rec_ready) ? 32'd1 : 32'd0);
  tmr_field #(.WIDTH(32)) u_written (
    .clk      (clk),
    .rst      (rst),
    .next     (c.state == S_IDLE && arm ? 32'd0 : written_next),
    .value    (records_written),
    .mismatch (written_mismatch)
  );

endmodule
