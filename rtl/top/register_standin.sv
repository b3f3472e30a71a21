// Register stand-ins
// The instance is kept through synthesis so that its outputs stay nets that
// a netlist simulation can drive in place of the constants.
(* keep_hierarchy *)
module register_standin (
  output logic             capture_start,
  output logic             host_trigger,
  output logic             train_start,
  output logic             self_refresh_request,
  output logic [7:0]       core_enable,
  output logic [15:0]      join_timeout,
  output logic [15:0]      stall_limit,
  output logic [15:0]      steady_toggles,
  output logic             count_enable,
  output logic [31:0]      post_count,
  output logic [2:0]       source_enable,
  output logic [7:0]       filter_core,
  output logic [1:0]       filter_kind,
  output logic [3:0][31:0] filter_low,
  output logic [3:0][31:0] filter_high,
  output logic [3:0]       filter_range_enable,
  output logic             match_enable,
  output logic [31:0]      pretrigger_count,
  output logic             arm_mode,
  output logic [2:1]       line_polarity,
  output logic             arm_command,
  output logic             disarm_command,
  output logic             table_write,
  output logic [3:0]       table_address,
  output logic [63:0]      table_data,
  output logic             decode_reset_request,
  output logic             trace_reset_command,
  output logic             sdram_reset_command
);

  // register reset values, commands idle
  assign capture_start        = 1'b0;
  assign host_trigger         = 1'b0;
  assign train_start          = 1'b0;
  assign self_refresh_request = 1'b0;
  assign core_enable          = 8'hff;
  assign join_timeout         = 16'd1500;
  assign stall_limit          = 16'd600;
  assign steady_toggles       = 16'd63;
  assign count_enable         = 1'b0;
  assign post_count           = 32'h0100_0000;
  assign source_enable        = 3'b111;
  assign filter_core          = '0;
  assign filter_kind          = '0;
  assign filter_low           = '0;
  assign filter_high          = '0;
  assign filter_range_enable  = '0;
  assign match_enable         = 1'b1;
  assign pretrigger_count     = 32'd0;
  assign arm_mode             = 1'b1;
  assign line_polarity        = '0;
  assign arm_command          = 1'b0;
  assign disarm_command       = 1'b0;
  assign table_write          = 1'b0;
  assign table_address        = '0;
  assign table_data           = '0;
  assign decode_reset_request = 1'b0;
  assign trace_reset_command  = 1'b0;
  assign sdram_reset_command  = 1'b0;

endmodule
