// Trace port driver
`timescale 1ns / 1ps
module lane_driver (
  output logic        trace_clk,
  output logic [15:0] trace_lane,
  output logic        trace_frame,
  output longint      tick,
  output bit          finished
);

  // idle frame, beat 3 first
  localparam logic [3:0][16:0] IDLE_RISE = {17'h00000, 17'h00000, 17'h00000, 17'h1ffff};
  localparam logic [3:0][16:0] IDLE_FALL = {17'h0ffff, 17'h00000, 17'h0ffff, 17'h1ffff};

  real    period_ns   = 10.0;
  real    skew_ns [17];
  longint stop_at     = -1;
  longint stop_ticks  = 0;
  longint lines_read  = 0;
  longint stops_seen  = 0;
  int     handle      = 0;
  bit     running     = 1'b0;
  bit     timeline_held = 1'b0;
  logic [16:0] lanes_now = '0;

  // levels each lane carried inside core frames of the lane file
  logic [16:0] core_ones  = '0;
  logic [16:0] core_zeros = '0;
  bit          core_frame = 1'b0;

  assign trace_lane  = lanes_now[15:0];
  assign trace_frame = lanes_now[16];

  initial begin
    trace_clk = 1'b0;
    tick      = 0;
    finished  = 1'b0;
    for (int lane = 0; lane < 17; lane++) skew_ns[lane] = 0.0;
    void'($value$plusargs("trace_stop_at=%d", stop_at));
    void'($value$plusargs("trace_stop_ticks=%d", stop_ticks));
  end

  // Drive one lane edge after its own skew. With an uncertainty window, a
  // lane that changes level carries a random level across the window centred
  // on its edge, so that a sample point near the edge reads wrong bits as a
  // jittered eye would.
  real         uncertainty_ns = 0.0;
  logic [16:0] launched       = '0;

  task automatic launch(input logic [16:0] word);
    for (int lane = 0; lane < 17; lane++) begin
      automatic int   index  = lane;
      automatic logic value  = word[lane];
      automatic bit   change = uncertainty_ns > 0.0 && word[lane] != launched[lane];
      automatic real  start  = skew_ns[lane] > uncertainty_ns / 2.0 ? skew_ns[lane] - uncertainty_ns / 2.0 : 0.0;
      automatic real  half   = (skew_ns[lane] + uncertainty_ns / 2.0 - start) / 2.0;
      fork
        begin
          if (change) begin
            #(start);
            lanes_now[index] = 1'($urandom);
            #(half);
            lanes_now[index] = 1'($urandom);
            #(half);
          end else begin
            #(skew_ns[index]);
          end
          lanes_now[index] = value;
        end
      join_none
    end
    launched = word;
  endtask

  // one trace clock: rising word, then falling word
  task automatic beat(input logic [16:0] rising, input logic [16:0] falling, inout real edge_time);
    #(edge_time - $realtime);
    trace_clk = 1'b1;
    launch(rising);
    edge_time = edge_time + period_ns / 2.0;
    #(edge_time - $realtime);
    trace_clk = 1'b0;
    launch(falling);
    edge_time = edge_time + period_ns / 2.0;
    if (!timeline_held) tick++;
  endtask

  // hold the clock low for a number of ticks
  task automatic pause(input longint ticks, inout real edge_time);
    edge_time = edge_time + ticks * period_ns;
    #(edge_time - $realtime);
    if (!timeline_held) tick = tick + ticks;
  endtask

  // Play the lane file from the current time, then keep sending idle frames
  // until stop_driving is called. The first line must be the first beat of a
  // frame. A +trace_stop_at tick stops the clock once more, outside the case.
  task automatic play(input string path, output bit ok);
    string       text;
    real         edge_time;
    logic [16:0] rising;
    logic [16:0] falling;
    longint      ticks;
    int          phase;
    ok     = 1'b0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      return;
    end
    running   = 1'b1;
    edge_time = $realtime;
    phase     = 0;
    while (!$feof(handle)) begin
      if ($fgets(text, handle) == 0) break;
      if (text.len() == 0 || text == "\n") continue;
      if (stop_at >= 0 && tick == stop_at && stop_ticks > 0 && phase == 0) begin
        $display("%0d ns: trace clock stopped at tick %0d for %0d ticks, then 2,048 idle frames (plusarg)",
                 longint'($realtime), tick, stop_ticks);
        // hold the case's timeline while the extra stop and training run
        timeline_held = 1'b1;
        pause(stop_ticks, edge_time);
        repeat (2048)
          for (int index = 0; index < 4; index++) beat(IDLE_RISE[index], IDLE_FALL[index], edge_time);
        timeline_held = 1'b0;
        stop_at = -1;
      end
      if (text.substr(0, 4) == "@stop") begin
        if ($sscanf(text, "@stop %d", ticks) != 1) begin
          $display("ERROR: %s line %0d: cannot parse '%s'", path, lines_read + 1, text);
          $fclose(handle);
          return;
        end
        $display("%0d ns: trace clock stopped at tick %0d for %0d ticks", longint'($realtime), tick, ticks);
        stops_seen++;
        pause(ticks, edge_time);
        lines_read++;
        continue;
      end
      if ($sscanf(text, "%h %h", rising, falling) != 2) begin
        $display("ERROR: %s line %0d: cannot parse '%s'", path, lines_read + 1, text);
        $fclose(handle);
        return;
      end
      if (phase == 0) core_frame = rising[7:0] <= 8'h07;
      if (core_frame) begin
        core_ones  |= rising | falling;
        core_zeros |= ~rising | ~falling;
      end
      beat(rising, falling, edge_time);
      phase = (phase + 1) % 4;
      lines_read++;
    end
    $fclose(handle);
    if (phase != 0) begin
      $display("ERROR: %s ends in the middle of a frame", path);
      return;
    end
    ok = 1'b1;
    finished = 1'b1;

    // idle frames after the file
    while (running) begin
      for (int index = 0; index < 4; index++)
        beat(IDLE_RISE[index], IDLE_FALL[index], edge_time);
    end
  endtask

  // Idle frames outside a case, a number of trace clocks at a time. A call
  // after a pause restarts the clock at once, so the pause is the stop.
  real free_edge = 0.0;
  int  free_beat = 0;

  task automatic idle_cycles(input longint count);
    if (free_edge < $realtime) free_edge = $realtime;
    repeat (count) begin
      beat(IDLE_RISE[free_beat], IDLE_FALL[free_beat], free_edge);
      free_beat = (free_beat + 1) % 4;
    end
  endtask

  function automatic void stop_driving();
    running = 1'b0;
  endfunction

endmodule
