// Stream parser byte window
module parser_window
  import parser_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [2:0]       in_valid_tmr,
  input  logic [63:0]      in_bytes,
  input  logic [7:0]       in_parity,
  input  logic [3:0]       in_count,
  output logic             in_ready,

  input  logic             close_req,
  input  logic [3:0]       close_cause,
  output logic             close_ack,

  input  logic             hold,
  output logic             group_valid,
  output logic [15:0][7:0] group_bytes,
  output logic [15:0]      group_parity,
  output logic [3:0]       packet_valid,
  output logic [3:0][2:0]  packet_position,
  output logic [3:0][3:0]  packet_type,
  output logic [3:0][2:0]  packet_size,
  output logic [3:0]       group_cause,
  output logic [2:0]       control_mismatch
);

  localparam int DEPTH = 16;

  // triplicated control: beat FIFO pointers and counts, window length, hunt, close handshake
  typedef struct packed {
    logic [1:0][3:0] beat_count;
    logic            write_pointer;
    logic            read_pointer;
    logic [1:0]      beats;
    logic [4:0]      length;
    logic            hunt;
    logic            close_done;
  } control_t;

  localparam control_t CONTROL_RESET = '{beat_count: '0, write_pointer: 1'b0, read_pointer: 1'b0,
                                         beats: 2'd0, length: 5'd0, hunt: 1'b1, close_done: 1'b0};

  control_t control_q [3];
  control_t control_voted [3];
  control_t control_next [3];

  // shared decisions, taken from copy 0's vote
  control_t control;
  assign control = control_voted[0];

  logic       in_valid;
  logic       push;
  logic       pop;
  logic [4:0] consumed;
  logic       hunt_next;
  logic       close_take;
  logic       close_release;

  // vote the beat valid and accept into the two-beat FIFO
  assign in_valid = (in_valid_tmr[0] & in_valid_tmr[1]) | (in_valid_tmr[0] & in_valid_tmr[2]) |
                    (in_valid_tmr[1] & in_valid_tmr[2]);
  assign in_ready = control.beats != 2'd2;
  assign push     = in_valid & in_ready;

  // beat FIFO data, each byte with its code and two parity bits
  logic [1:0][7:0][7:0] fifo_byte;
  logic [1:0][7:0]      fifo_byte_parity;
  logic [1:0][7:0][6:0] fifo_code;
  logic [1:0][7:0]      fifo_code_parity;

  always_ff @(posedge clk) begin
    if (push) begin
      for (int b = 0; b < 8; b++) begin
        fifo_byte[control.write_pointer][b]        <= in_bytes[8*b +: 8];
        fifo_byte_parity[control.write_pointer][b] <= in_parity[b];
        // classify a byte with a bad parity as reserved
        if (^in_bytes[8*b +: 8] == in_parity[b]) begin
          fifo_code[control.write_pointer][b]        <= byte_code(in_bytes[8*b +: 8]);
          fifo_code_parity[control.write_pointer][b] <= ^byte_code(in_bytes[8*b +: 8]);
        end else begin
          fifo_code[control.write_pointer][b]        <= {TYPE_RESERVED, 3'd0};
          fifo_code_parity[control.write_pointer][b] <= ^{TYPE_RESERVED, 3'd0};
        end
      end
    end
  end

  // window: bytes 0..length-1 are valid, a packet header is always at byte 0 when aligned
  logic [DEPTH-1:0][7:0] window_byte;
  logic [DEPTH-1:0]      window_byte_parity;
  logic [DEPTH-1:0][6:0] window_code;
  logic [DEPTH-1:0]      window_code_parity;

  // check every code, and rebuild a failed one from its byte on the way to the next window
  logic [DEPTH-1:0]      code_ok;
  logic [DEPTH-1:0][6:0] code_fixed;
  logic [DEPTH-1:0]      code_fixed_parity;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      code_ok[i] = ~^{window_code_parity[i], window_code[i]};
      if (code_ok[i] || ^window_byte[i] != window_byte_parity[i]) begin
        code_fixed[i]        = window_code[i];
        code_fixed_parity[i] = window_code_parity[i];
      end else begin
        code_fixed[i]        = byte_code(window_byte[i]);
        code_fixed_parity[i] = ^byte_code(window_byte[i]);
      end
    end
  end

  // classify the eight header positions
  logic [7:0][3:0] kind;
  logic [7:0][3:0] length;
  logic [7:0]      complete;
  logic [7:0]      pattern;
  logic [7:0]      pattern_ok;
  logic [7:0]      header_bad;
  logic [7:0]      header_ready;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      kind[i]         = window_code[i][6:3];
      length[i]       = {1'b0, window_code[i][2:0]} + 4'd1;
      complete[i]     = (kind[i] == TYPE_SYNC) ? (5'(i) + 5'd9 <= control.length)
                                               : (5'(i) + 5'(length[i]) <= control.length);
      pattern[i]      = window_code[i+1][6:3] == TYPE_PATTERN1 && window_code[i+2][6:3] == TYPE_PATTERN2 &&
                        window_code[i+3][6:3] == TYPE_PATTERN3 && window_code[i+8] == CODE_FULL_TIMESTAMP;
      pattern_ok[i]   = code_ok[i+1] & code_ok[i+2] & code_ok[i+3] & code_ok[i+8];
      header_bad[i]   = is_reserved(kind[i]) || (kind[i] == TYPE_SYNC && !pattern[i]);
      // withhold a header whose code fails parity until it is rebuilt
      header_ready[i] = complete[i] & code_ok[i] & (kind[i] != TYPE_SYNC || pattern_ok[i]);
    end
  end

  // walk up to four packets with headers in bytes 0..7
  logic [3:0]      walk_valid;
  logic [3:0][2:0] walk_position;
  logic [3:0][3:0] walk_type;
  logic [3:0][2:0] walk_size;
  logic [4:0]      walk_end;
  logic            walk_error;

  always_comb begin
    logic [4:0] position;
    logic       stopped;
    walk_valid    = '0;
    walk_position = '0;
    walk_type     = '0;
    walk_size     = '0;
    walk_error    = 1'b0;
    position      = 5'd0;
    stopped       = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (!stopped && position < 5'd8) begin
        if (header_ready[position[2:0]]) begin
          walk_valid[s]    = 1'b1;
          walk_position[s] = position[2:0];
          walk_size[s]     = window_code[position[2:0]][2:0];
          if (header_bad[position[2:0]]) begin
            walk_type[s] = TYPE_ERROR;
            walk_error   = 1'b1;
            stopped      = 1'b1;
            position     = position + 5'd1;
          end else begin
            walk_type[s] = kind[position[2:0]];
            position     = position + 5'(length[position[2:0]]);
          end
        end else begin
          stopped = 1'b1;
        end
      end
    end
    walk_end = position;
  end

  // hunt for 3a c5 5c a3 with 0x26 eight bytes on, one candidate per byte
  logic [7:0] hunt_skip;
  logic [7:0] hunt_found;
  logic [3:0] hunt_end;
  logic       hunt_hit;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic decided;
      decided       = 5'(j) + 5'd9 <= control.length && code_ok[j] && pattern_ok[j];
      hunt_found[j] = decided && kind[j] == TYPE_SYNC && pattern[j];
      hunt_skip[j]  = (5'(j) < control.length && code_ok[j] && kind[j] != TYPE_SYNC) ||
                      (decided && kind[j] == TYPE_SYNC && !pattern[j]);
    end
    hunt_end = 4'd8;
    hunt_hit = 1'b0;
    for (int j = 7; j >= 0; j--) begin
      if (!hunt_skip[j]) begin
        hunt_end = 4'(j);
        hunt_hit = hunt_found[j];
      end
    end
  end

  // choose this cycle's action: hold, close, hunt or walk
  logic            emit;
  logic [3:0]      emit_valid;
  logic [3:0][3:0] emit_type;

  assign close_take    = close_req & ~control.close_done & ~hold;
  assign close_release = ~close_req & control.close_done;
  assign close_ack     = control.close_done;

  always_comb begin
    consumed   = 5'd0;
    hunt_next  = control.hunt;
    emit       = 1'b0;
    emit_valid = '0;
    emit_type  = walk_type;
    if (hold) begin
      consumed = 5'd0;
    end else if (close_take) begin
      emit          = 1'b1;
      emit_valid    = 4'b0001;
      emit_type[0]  = TYPE_CLOSE;
      hunt_next     = 1'b1;
    end else if (control.hunt) begin
      consumed  = {1'b0, hunt_end};
      hunt_next = ~hunt_hit;
    end else begin
      consumed   = walk_end;
      emit       = |walk_valid;
      emit_valid = walk_valid;
      hunt_next  = walk_error;
    end
  end

  // append the head beat behind the bytes left after this cycle
  logic [7:0][7:0] head_byte;
  logic [7:0]      head_byte_parity;
  logic [7:0][6:0] head_code;
  logic [7:0]      head_code_parity;
  logic [3:0]      head_count;
  logic [5:0]      room_needed;

  assign head_byte        = fifo_byte[control.read_pointer];
  assign head_byte_parity = fifo_byte_parity[control.read_pointer];
  assign head_code        = fifo_code[control.read_pointer];
  assign head_code_parity = fifo_code_parity[control.read_pointer];
  assign head_count       = control.beat_count[control.read_pointer];
  assign room_needed      = 6'(control.length) - 6'(consumed) + 6'(head_count);
  assign pop              = control.beats != 2'd0 && room_needed <= 6'(DEPTH);

  // shift out the consumed bytes, then place the head beat right behind the rest
  logic [4:0] remaining;
  assign remaining = control.length - consumed;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] source;
      logic [2:0] offset;
      source = 4'(5'(i) + consumed);
      offset = 3'(5'(i) - remaining);
      if (5'(i) < remaining) begin
        window_byte[i]        <= window_byte[source];
        window_byte_parity[i] <= window_byte_parity[source];
        window_code[i]        <= code_fixed[source];
        window_code_parity[i] <= code_fixed_parity[source];
      end else begin
        window_byte[i]        <= head_byte[offset];
        window_byte_parity[i] <= head_byte_parity[offset];
        window_code[i]        <= head_code[offset];
        window_code_parity[i] <= head_code_parity[offset];
      end
    end
  end

  // group register towards the decoder, held while the decoder is busy
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else if (!hold) begin
      group_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      group_bytes     <= window_byte;
      group_parity    <= window_byte_parity;
      packet_valid    <= emit_valid;
      packet_position <= walk_position;
      packet_type     <= emit_type;
      packet_size     <= walk_size;
      group_cause     <= close_cause;
    end
  end

  // next control state, one copy per voter
  for (genvar c = 0; c < 3; c++) begin : gen_copy
    always_comb begin
      control_t value;
      value = control_voted[c];
      if (push) begin
        value.beat_count[value.write_pointer] = in_count;
        value.write_pointer = ~value.write_pointer;
      end
      if (pop) value.read_pointer = ~value.read_pointer;
      value.beats  = value.beats + 2'(push) - 2'(pop);
      value.length = value.length - consumed + (pop ? 5'(head_count) : 5'd0);
      value.hunt   = hunt_next;
      if (close_take)    value.close_done = 1'b1;
      if (close_release) value.close_done = 1'b0;
      control_next[c] = value;
    end

    tmr_reg #(.WIDTH($bits(control_t)), .RESET_VALUE(CONTROL_RESET)) copy (
      .clk      (clk),
      .rst      (rst),
      .copy_a   (control_q[(c + 1) % 3]),
      .copy_b   (control_q[(c + 2) % 3]),
      .load     (1'b1),
      .next     (control_next[c]),
      .q        (control_q[c]),
      .voted    (control_voted[c]),
      .mismatch (control_mismatch[c])
    );
  end

endmodule
