// SDR SDRAM model, five x16 devices as one 72-bit device
`timescale 1ns / 1ps
module sdram_model #(
  // timing in ns, 512 Mbit x16 part of the -7E grade (133 MHz at CAS latency 2)
  parameter real T_CK_CL2     = 7.5,
  parameter real T_CK_CL3     = 7.0,
  parameter real T_RCD        = 15.0,
  parameter real T_RP         = 15.0,
  parameter real T_RAS        = 37.0,
  parameter real T_RAS_MAX    = 120000.0,
  parameter real T_RC         = 60.0,
  parameter real T_RFC        = 66.0,
  parameter real T_RRD        = 14.0,
  parameter real T_WR         = 14.0,
  parameter real T_XSR        = 67.0,
  parameter real T_REFI       = 7812.5,
  parameter int  T_MRD_CLOCKS = 2,
  parameter int  MAX_OWED     = 8,
  parameter real T_INIT       = 100000.0,
  // data output after the clock edge
  parameter real T_AC_CL2     = 5.4,
  parameter real T_AC_CL3     = 5.4,
  parameter real T_OH         = 3.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [8:0]  dqm,
  input  logic [71:0] dq,
  output logic [71:0] dq_out,
  output logic [8:0]  dq_oe
);

  localparam int BANKS   = 4;
  localparam int COLUMNS = 1024;

  // commands {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1000;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // sparse storage, address {bank, row, column}
  logic [71:0] memory [bit [24:0]];

  // run-time settings
  int  errors         = 0;
  int  max_errors     = 20;
  bit  quiet          = 1'b0;

  // device state
  bit          initialized      = 1'b0;
  bit          precharged_all   = 1'b0;
  int          init_refreshes   = 0;
  bit          self_refresh     = 1'b0;
  bit          power_down       = 1'b0;
  bit          cke_previous     = 1'b0;
  real         clock_start      = -1.0;
  real         last_edge        = -1.0;
  real         self_refresh_exit = -1.0e9;
  int          cas_latency      = 3;
  int          burst_length     = 1;
  bit          full_page        = 1'b0;
  bit          single_write     = 1'b0;
  longint      clock_count      = 0;
  longint      mode_clock       = -100;

  bit          bank_open      [BANKS];
  logic [12:0] bank_row       [BANKS];
  real         bank_activated [BANKS];
  real         bank_precharged[BANKS];
  real         bank_write_end [BANKS];
  bit          bank_auto_pre  [BANKS];
  real         last_activate    = -1.0e9;
  real         last_refresh     = -1.0e9;

  // refresh bookkeeping
  real         refresh_epoch    = -1.0;
  longint      refreshes        = 0;
  int          worst_owed       = 0;

  // burst in progress
  bit          burst_active  = 1'b0;
  bit          burst_write   = 1'b0;
  logic [1:0]  burst_bank    = '0;
  logic [9:0]  burst_column  = '0;
  logic [9:0]  burst_start   = '0;
  int          burst_left    = 0;
  bit          burst_auto_pre = 1'b0;
  bit          burst_full     = 1'b0;

  // read pipeline, index 0 leaves at the next edge
  bit          pipe_valid [8];
  logic [71:0] pipe_data  [8];
  bit          mask_pipe  [2][9];
  logic [71:0] dq_drive   = '0;
  logic [8:0]  dq_enable  = '0;

  // statistics
  longint      count_write = 0;
  longint      count_read  = 0;
  longint      count_activate = 0;
  longint      count_refresh  = 0;
  longint      count_self_refresh = 0;

  assign dq_out = dq_drive;
  assign dq_oe  = dq_enable;

  // +sdram_in_self_refresh starts the devices in self-refresh with their
  // contents kept, as after a reload of the image
  initial begin
    void'($value$plusargs("sdram_max_errors=%d", max_errors));
    if ($test$plusargs("sdram_in_self_refresh")) begin
      self_refresh = 1'b1;
      initialized  = 1'b1;
      $display("SDRAM: starting in self-refresh");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank]       = 1'b0;
      bank_row[bank]        = '0;
      bank_activated[bank]  = -1.0e9;
      bank_precharged[bank] = -1.0e9;
      bank_write_end[bank]  = -1.0e9;
      bank_auto_pre[bank]   = 1'b0;
    end
    for (int stage = 0; stage < 8; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_data[stage]  = '0;
    end
    for (int stage = 0; stage < 2; stage++)
      for (int lane = 0; lane < 9; lane++) mask_pipe[stage][lane] = 1'b0;
  end

  // report a timing or protocol violation
  function automatic void violation(input string text);
    errors++;
    if (errors <= max_errors)
      $display("%0d ns: SDRAM ERROR: %s", longint'($realtime), text);
  endfunction

  function automatic string command_name(input logic [3:0] command);
    case (command)
      CMD_NOP:       return "NOP";
      CMD_ACTIVE:    return "ACTIVE";
      CMD_READ:      return "READ";
      CMD_WRITE:     return "WRITE";
      CMD_TERMINATE: return "BURST TERMINATE";
      CMD_PRECHARGE: return "PRECHARGE";
      CMD_REFRESH:   return "AUTO REFRESH";
      CMD_MODE:      return "LOAD MODE";
      default:       return "INHIBIT";
    endcase
  endfunction

  // check a minimum spacing in ns
  function automatic void check_after(input real since, input real minimum, input string text);
    if ($realtime - since < minimum - 0.001)
      violation($sformatf("%s: %0.2f ns, minimum %0.2f ns", text, $realtime - since, minimum));
  endfunction

  // refreshes owed against the average interval
  function automatic int owed_refreshes();
    if (refresh_epoch < 0.0) return 0;
    return int'($floor(($realtime - refresh_epoch) / T_REFI)) - int'(refreshes);
  endfunction

  function automatic bit all_idle();
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_open[bank]) return 1'b0;
    return 1'b1;
  endfunction

  // precharge one bank, checking tRAS and write recovery
  function automatic void close_bank(input int bank, input string why);
    if (!bank_open[bank]) return;
    check_after(bank_activated[bank], T_RAS, $sformatf("tRAS bank %0d (%s)", bank, why));
    check_after(bank_write_end[bank], T_WR, $sformatf("tWR bank %0d (%s)", bank, why));
    bank_open[bank]       = 1'b0;
    bank_auto_pre[bank]   = 1'b0;
    bank_precharged[bank] = $realtime;
  endfunction

  function automatic logic [71:0] unwritten(input logic [24:0] address);
    return {8'hA5, 39'h0, address} ^ {72{address[0]}};
  endfunction

  // one column of the current burst
  function automatic void burst_step();
    logic [24:0] address;
    address = {burst_bank, bank_row[burst_bank], burst_column};
    if (burst_write) begin
      logic [71:0] word;
      if (memory.exists(address)) word = memory[address];
      else                        word = unwritten(address);
      for (int lane = 0; lane < 9; lane++)
        if (!dqm[lane]) word[8 * lane +: 8] = dq[8 * lane +: 8];
      memory[address] = word;
      bank_write_end[burst_bank] = $realtime;
      count_write++;
    end else begin
      pipe_valid[cas_latency - 1] = 1'b1;
      if (memory.exists(address)) pipe_data[cas_latency - 1] = memory[address];
      else                        pipe_data[cas_latency - 1] = unwritten(address);
      count_read++;
    end
    if (burst_full) begin
      burst_column = burst_column + 1'b1;
    end else begin
      // wrap within the burst
      logic [9:0] span;
      span = 10'(burst_length - 1);
      burst_column = (burst_column & ~span) | ((burst_column + 1'b1) & span);
      burst_left--;
      if (burst_left == 0) begin
        burst_active = 1'b0;
        if (burst_auto_pre) bank_auto_pre[burst_bank] = 1'b1;
      end
    end
  endfunction

  // stop a burst in progress
  function automatic void stop_burst();
    if (burst_active && burst_auto_pre) bank_auto_pre[burst_bank] = 1'b1;
    burst_active = 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [3:0] command;
    logic       cke_now;
    int         bank;

    if (clock_start < 0.0) clock_start = $realtime;
    if (initialized && last_edge >= 0.0 &&
        $realtime - last_edge < ((cas_latency == 2) ? T_CK_CL2 : T_CK_CL3) - 0.001)
      violation($sformatf("tCK %0.3f ns at CAS latency %0d", $realtime - last_edge, cas_latency));
    last_edge = $realtime;
    clock_count++;
    cke_now = cke;
    command = cs_n ? CMD_INHIBIT : {1'b0, ras_n, cas_n, we_n};

    // advance the read pipeline and the read mask
    for (int stage = 0; stage < 7; stage++) begin
      pipe_valid[stage] = pipe_valid[stage + 1];
      pipe_data[stage]  = pipe_data[stage + 1];
    end
    pipe_valid[7] = 1'b0;

    // complete auto precharge once tRAS and tWR allow it
    for (int b = 0; b < BANKS; b++)
      if (bank_auto_pre[b] && bank_open[b] && !(burst_active && burst_bank == 2'(b)) &&
          $realtime - bank_activated[b] >= T_RAS - 0.001 && $realtime - bank_write_end[b] >= T_WR - 0.001) begin
        bank_open[b]       = 1'b0;
        bank_auto_pre[b]   = 1'b0;
        bank_precharged[b] = $realtime;
      end

    if (self_refresh) begin
      // self refresh: leave when CKE is seen high
      if (cke_now) begin
        self_refresh      = 1'b0;
        self_refresh_exit = $realtime;
        refresh_epoch     = $realtime;
        refreshes         = 0;
      end
    end else if (!cke_previous) begin
      // clock held: power-down or not yet started
      if (power_down && cke_now) power_down = 1'b0;
      if (command != CMD_NOP && command != CMD_INHIBIT && cke_now && initialized)
        violation($sformatf("%s issued on the edge CKE returns high", command_name(command)));
    end else if (!cke_now && command == CMD_REFRESH) begin
      // self refresh entry
      if (!all_idle()) violation("SELF REFRESH with a bank open");
      check_after(last_refresh, T_RFC, "tRFC before SELF REFRESH");
      for (int b = 0; b < BANKS; b++) check_after(bank_precharged[b], T_RP, "tRP before SELF REFRESH");
      if (burst_active) violation("SELF REFRESH during a burst");
      stop_burst();
      self_refresh  = 1'b1;
      count_self_refresh++;
      refresh_epoch = -1.0;
    end else begin
      if (!cke_now) begin
        if (burst_active) violation("CKE low during a burst (clock suspend is not modelled)");
        power_down = 1'b1;
      end

      // nothing but NOP for tXSR after self refresh
      if (command != CMD_NOP && command != CMD_INHIBIT)
        check_after(self_refresh_exit, T_XSR, $sformatf("tXSR before %s", command_name(command)));

      // nothing for tMRD after LOAD MODE
      if (command != CMD_NOP && command != CMD_INHIBIT && clock_count - mode_clock < T_MRD_CLOCKS)
        violation($sformatf("tMRD before %s", command_name(command)));

      // power-up wait
      if (command != CMD_NOP && command != CMD_INHIBIT && !initialized &&
          $realtime - clock_start < T_INIT)
        violation($sformatf("%s %0.0f ns after the clock started, before the %0.0f ns power-up wait",
                            command_name(command), $realtime - clock_start, T_INIT));

      bank = int'(ba);
      case (command)
        CMD_ACTIVE: begin
          if (!initialized) violation("ACTIVE before initialization");
          if (bank_open[bank]) violation($sformatf("ACTIVE to open bank %0d", bank));
          check_after(bank_precharged[bank], T_RP, $sformatf("tRP bank %0d", bank));
          check_after(bank_activated[bank], T_RC, $sformatf("tRC bank %0d", bank));
          check_after(last_activate, T_RRD, "tRRD");
          check_after(last_refresh, T_RFC, "tRFC before ACTIVE");
          bank_open[bank]      = 1'b1;
          bank_row[bank]       = a;
          bank_activated[bank] = $realtime;
          bank_write_end[bank] = -1.0e9;
          last_activate        = $realtime;
          count_activate++;
        end

        CMD_READ, CMD_WRITE: begin
          if (!bank_open[bank])
            violation($sformatf("%s to closed bank %0d", command_name(command), bank));
          else
            check_after(bank_activated[bank], T_RCD, $sformatf("tRCD bank %0d", bank));
          if (bank_auto_pre[bank]) violation($sformatf("%s to bank %0d during auto precharge", command_name(command), bank));
          stop_burst();
          burst_active   = bank_open[bank];
          burst_write    = (command == CMD_WRITE);
          burst_bank     = ba;
          burst_column   = a[9:0];
          burst_start    = a[9:0];
          burst_left     = (burst_write && single_write) ? 1 : burst_length;
          burst_auto_pre = a[10];
          if (a[10] && full_page) violation("auto precharge with a full-page burst");
          burst_full     = full_page && !(burst_write && single_write);
          if (burst_active) burst_step();
        end

        CMD_TERMINATE: stop_burst();

        CMD_PRECHARGE: begin
          if (burst_active && (a[10] || burst_bank == ba)) begin
            // a precharge ends the burst in that bank
            if (burst_write) check_after(bank_write_end[burst_bank], T_WR, "tWR at burst end");
            burst_active = 1'b0;
          end
          if (a[10]) begin
            for (int b = 0; b < BANKS; b++) close_bank(b, "PRECHARGE ALL");
            bank_precharged_all();
          end else begin
            close_bank(bank, "PRECHARGE");
          end
        end

        CMD_REFRESH: begin
          if (!all_idle()) violation("AUTO REFRESH with a bank open");
          for (int b = 0; b < BANKS; b++) check_after(bank_precharged[b], T_RP, "tRP before AUTO REFRESH");
          check_after(last_refresh, T_RFC, "tRFC between AUTO REFRESH");
          last_refresh = $realtime;
          count_refresh++;
          if (!initialized && precharged_all) init_refreshes++;
          if (refresh_epoch >= 0.0) refreshes++;
        end

        CMD_MODE: begin
          if (!all_idle()) violation("LOAD MODE with a bank open");
          check_after(last_refresh, T_RFC, "tRFC before LOAD MODE");
          for (int b = 0; b < BANKS; b++) check_after(bank_precharged[b], T_RP, "tRP before LOAD MODE");
          if (!initialized && (!precharged_all || init_refreshes < 2))
            violation("LOAD MODE before PRECHARGE ALL and two AUTO REFRESH");
          case (a[6:4])
            3'd2: cas_latency = 2;
            3'd3: cas_latency = 3;
            default: violation($sformatf("CAS latency code %0d is not 2 or 3", a[6:4]));
          endcase
          case (a[2:0])
            3'd0: begin burst_length = 1; full_page = 1'b0; end
            3'd1: begin burst_length = 2; full_page = 1'b0; end
            3'd2: begin burst_length = 4; full_page = 1'b0; end
            3'd3: begin burst_length = 8; full_page = 1'b0; end
            3'd7: begin burst_length = COLUMNS; full_page = 1'b1; end
            default: violation($sformatf("burst length code %0d reserved", a[2:0]));
          endcase
          if (a[3]) violation("interleaved burst order is not modelled");
          if (a[8:7] != 2'b00) violation("operating mode must be standard");
          single_write = a[9];
          mode_clock   = clock_count;
          if (!initialized) begin
            initialized   = 1'b1;
            refresh_epoch = $realtime;
            refreshes     = 0;
            if (!quiet) $display("%0d ns: SDRAM initialized, CAS latency %0d, burst %s",
                                 longint'($realtime), cas_latency,
                                 full_page ? "full page" : $sformatf("%0d", burst_length));
          end
        end

        default: begin
          // NOP and INHIBIT continue a burst
          if (burst_active) burst_step();
        end
      endcase
    end

    // open rows must close within tRAS max
    for (int b = 0; b < BANKS; b++)
      if (bank_open[b] && $realtime - bank_activated[b] > T_RAS_MAX) begin
        violation($sformatf("bank %0d open longer than tRAS max", b));
        bank_activated[b] = $realtime;
      end

    // refresh credit
    if (initialized && !self_refresh) begin
      int owed;
      owed = owed_refreshes();
      if (owed > worst_owed) worst_owed = owed;
      if (owed > MAX_OWED) begin
        violation($sformatf("refresh interval: %0d refreshes owed at %0.1f ns each", owed, T_REFI));
        refreshes = refreshes + owed;
      end
    end

    // read mask latency is two clocks
    for (int lane = 0; lane < 9; lane++) begin
      mask_pipe[0][lane] = mask_pipe[1][lane];
      mask_pipe[1][lane] = dqm[lane];
    end

    cke_previous = cke_now;
    drive_output(pipe_valid[0], pipe_data[0]);
  end

  function automatic void bank_precharged_all();
    if (!initialized) precharged_all = 1'b1;
  endfunction

  // drive read data: old data holds for tOH, then the bus carries garbage
  // until the new data is valid at tAC, so a capture in that window fails
  task automatic drive_output(input bit valid, input logic [71:0] data);
    real        access;
    logic [8:0] lanes;
    access = (cas_latency == 2) ? T_AC_CL2 : T_AC_CL3;
    for (int lane = 0; lane < 9; lane++) lanes[lane] = valid && !mask_pipe[0][lane];
    fork
      begin
        #(T_OH);
        if (dq_enable != '0) dq_drive = ~dq_drive;
        #(access - T_OH);
        dq_enable = lanes;
        dq_drive  = data;
      end
    join_none
  endtask

  // summary for the testbench
  function automatic void report();
    $display("SDRAM: %0d writes, %0d reads, %0d activates, %0d refreshes, %0d self refreshes, %0d words stored, most refreshes owed %0d, %0d errors",
             count_write, count_read, count_activate, count_refresh, count_self_refresh,
             memory.num(), worst_owed, errors);
  endfunction

  function automatic logic [71:0] peek(input logic [24:0] address, output bit present);
    present = memory.exists(address) != 0;
    if (present) return memory[address];
    return '0;
  endfunction

  function automatic void poke(input logic [24:0] address, input logic [71:0] word);
    memory[address] = word;
  endfunction

endmodule
