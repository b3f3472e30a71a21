// Reorder bank
module reorder_bank
  import eltanin_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // parser side
  input  logic [2:0]       wr_count,
  input  logic [3:0][63:0] wr_record,
  input  logic [3:0][7:0]  wr_parity,
  input  logic [47:0]      wm_in,
  input  logic [5:0]       wm_in_parity,
  input  logic             wm_in_valid,
  output logic [12:0]      bank_free,

  // merge side
  output logic             head_valid,
  output logic [63:0]      head_record,
  output logic [7:0]       head_parity,
  output logic [1:0]       head_status,
  output logic             next_valid,
  output logic [63:0]      next_record,
  output logic [7:0]       next_parity,
  output logic [1:0]       next_status,
  input  logic             pop,
  output logic [47:0]      wm_out,
  output logic [5:0]       wm_out_parity,
  output logic             empty,
  output logic [12:0]      level,

  output logic [2:0]       vote_mismatch
);

  localparam int SLOTS    = 5;
  localparam int WM_DELAY = 4;

  // triplicated pointers and counts
  typedef struct packed {
    logic [11:0] write_pointer;     // next entry to allocate
    logic [11:0] commit_pointer;    // entries below it are in the RAM
    logic [11:0] read_pointer;      // next entry to read
    logic [12:0] level;
    logic [2:0]  queued;
    logic        fetch_valid;       // read data leaves the RAM this cycle
    logic [2:0]  fetch_bank;
    logic        decode_valid;      // read word is being decoded this cycle
  } control_t;

  control_t control_q [3];
  control_t control_voted [3];
  control_t control_next [3];
  control_t control;
  assign control = control_voted[0];

  // read issue: one entry per cycle while the output queue has room for everything in flight
  function automatic logic read_issue(input logic [11:0] read_pointer, input logic [11:0] commit_pointer,
                                      input logic [2:0] queued, input logic fetch_valid, input logic decode_valid);
    return read_pointer != commit_pointer && queued + 3'(fetch_valid) + 3'(decode_valid) < 3'(SLOTS);
  endfunction

  logic issue;
  assign issue = read_issue(control.read_pointer, control.commit_pointer, control.queued,
                            control.fetch_valid, control.decode_valid);

  for (genvar c = 0; c < 3; c++) begin : gen_copy
    logic issue_copy;
    assign issue_copy = read_issue(control_voted[c].read_pointer, control_voted[c].commit_pointer,
                                   control_voted[c].queued, control_voted[c].fetch_valid,
                                   control_voted[c].decode_valid);

    always_comb begin
      logic take_copy;
      take_copy = pop && control_voted[c].queued != 3'd0;
      control_next[c].write_pointer  = control_voted[c].write_pointer + 12'(wr_count);
      control_next[c].commit_pointer = control_voted[c].write_pointer;
      control_next[c].read_pointer   = control_voted[c].read_pointer + 12'(issue_copy);
      control_next[c].level          = control_voted[c].level + 13'(wr_count) - 13'(take_copy);
      control_next[c].queued         = control_voted[c].queued + 3'(control_voted[c].decode_valid) - 3'(take_copy);
      control_next[c].fetch_valid    = issue_copy;
      control_next[c].fetch_bank     = control_voted[c].read_pointer[2:0];
      control_next[c].decode_valid   = control_voted[c].fetch_valid;
    end

    tmr_reg #(.WIDTH($bits(control_t))) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (control_q[(c + 1) % 3]),
      .copy_b   (control_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (control_next[c]),
      .q        (control_q[c]),
      .voted    (control_voted[c]),
      .mismatch (vote_mismatch[c])
    );
  end

  assign level     = control.level;
  assign bank_free = 13'd4096 - control.level;
  assign empty     = control.level == 13'd0;

  // check parity into the mark bit, encode and register the port records
  logic [3:0][71:0] stage_word;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [63:0] data;
      data = wr_record[j];
      if (byte_parity64(wr_record[j]) != wr_parity[j]) data[56] = 1'b1;
      stage_word[j] <= {secded_encode(data), data};
    end
  end

  // entries commit_pointer .. write_pointer-1 go to the RAM this cycle, at most four,
  // so they land in four different sub-banks
  logic [2:0]  write_span;
  assign write_span = 3'(control.write_pointer - control.commit_pointer);

  logic [7:0]       ram_write;
  logic [7:0][8:0]  ram_write_row;
  logic [7:0][71:0] ram_write_word;
  logic [7:0]       ram_read;
  logic [7:0][71:0] ram_read_word;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] slot;
      slot              = 3'(s) - control.commit_pointer[2:0];
      ram_write[s]      = slot < write_span;
      ram_write_row[s]  = control.commit_pointer[11:3] + 9'(3'(s) < control.commit_pointer[2:0]);
      ram_write_word[s] = stage_word[slot[1:0]];
      ram_read[s]       = issue && control.read_pointer[2:0] == 3'(s);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_bank
    bank_ram ram (
      .clk           (clk),
      .write_enable  (ram_write[s]),
      .write_address (ram_write_row[s]),
      .write_data    (ram_write_word[s]),
      .read_enable   (ram_read[s]),
      .read_address  (control.read_pointer[11:3]),
      .read_data     (ram_read_word[s])
    );
  end

  // select the sub-bank read last cycle, then correct it
  logic [71:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= ram_read_word[control.fetch_bank];
  end

  logic [65:0] corrected;
  logic [7:0]  corrected_parity;
  assign corrected        = secded_decode(read_word);
  assign corrected_parity = byte_parity64(corrected[63:0]);

  // output queue: slot 0 is the head, slot 1 the next entry
  logic [SLOTS-1:0][63:0] slot_record;
  logic [SLOTS-1:0][7:0]  slot_parity;
  logic [SLOTS-1:0][1:0]  slot_status;
  logic                   take;
  logic [2:0]             fill;

  assign take = pop && control.queued != 3'd0;
  assign fill = control.queued - 3'(take);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (control.decode_valid && fill == 3'(i)) begin
        slot_record[i] <= corrected[63:0];
        slot_parity[i] <= corrected_parity;
        slot_status[i] <= corrected[65:64];
      end else if (take && i < SLOTS - 1) begin
        slot_record[i] <= slot_record[i+1];
        slot_parity[i] <= slot_parity[i+1];
        slot_status[i] <= slot_status[i+1];
      end
    end
  end

  assign head_valid  = control.queued != 3'd0;
  assign head_record = slot_record[0];
  assign head_parity = slot_parity[0];
  assign head_status = slot_status[0];
  assign next_valid  = control.queued > 3'd1;
  assign next_record = slot_record[1];
  assign next_parity = slot_parity[1];
  assign next_status = slot_status[1];

  // delay the watermark by the write-to-head latency of an empty bank
  logic [WM_DELAY-1:0]       delay_valid;
  logic [WM_DELAY-1:0][47:0] delay_mark;
  logic [WM_DELAY-1:0][5:0]  delay_parity;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) delay_valid <= '0;
    else     delay_valid <= {delay_valid[WM_DELAY-2:0], wm_in_valid};
  end

  always_ff @(posedge clk) begin
    delay_mark   <= {delay_mark[WM_DELAY-2:0], wm_in};
    delay_parity <= {delay_parity[WM_DELAY-2:0], wm_in_parity};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wm_out        <= '0;
      wm_out_parity <= '0;
    end else if (delay_valid[WM_DELAY-1]) begin
      wm_out        <= delay_mark[WM_DELAY-1];
      wm_out_parity <= delay_parity[WM_DELAY-1];
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // a read never meets a write to the same entry: reads stay below the commit pointer,
  // writes start at it
  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 8; s++) begin
        if (ram_write[s] && ram_read[s] && ram_write_row[s] == control.read_pointer[11:3])
          $error("reorder_bank: read and write of entry %0d in one cycle", {control.read_pointer[11:3], 3'(s)});
      end
      if (pop && !head_valid) $error("reorder_bank: pop with no head");
      if (13'(wr_count) > bank_free) $error("reorder_bank: write of %0d with %0d free", wr_count, bank_free);
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
