// DP16KD model with bit upsets
`timescale 1ns / 1ps
module inject_dp16kd #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter int    INJECT_INDEX = 0,
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,

  input  logic [15:0] INJECT_RAM,
  input  logic [14:0] INJECT_BIT,
  input  logic        INJECT_STROBE
);

  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // Yosys ships DP16KD only as a black box, so the netlist simulation
  // replaces every DP16KD cell with this module. A 9-bit port addresses half
  // words, and the 1, 2 and 4-bit ports address the 16 data bits, skipping
  // bits 8 and 17 as the block RAM does.
  /* verilator lint_off MULTIDRIVEN */
  logic [17:0] memory [1024];
  /* verilator lint_on MULTIDRIVEN */

  initial for (int word = 0; word < 1024; word++) memory[word] = INITVAL[word * 20 +: 18];

  // port buses
  logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b, latch_a, latch_b;
  logic [13:0] address_a, address_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // physical bit of data bit k for the 1, 2 and 4-bit widths
  function automatic int data_bit(input int index);
    return index < 8 ? index : index + 1;
  endfunction

  function automatic logic [17:0] read_port(input int width, input logic [13:0] address);
    logic [17:0] word;
    logic [17:0] value;
    word  = memory[address[13:4]];
    value = '0;
    case (width)
      18: value = word;
      9: value[8:0] = address[3] ? word[17:9] : word[8:0];
      default:
        for (int index = 0; index < width; index++)
          value[index] = word[data_bit(int'(address[3:0]) / width * width + index)];
    endcase
    return value;
  endfunction

  // Width 18 takes its byte enables on the two low address bits.
  function automatic logic [17:0] written_word(input int width, input logic [13:0] address,
                                               input logic [17:0] value);
    logic [17:0] word;
    word = memory[address[13:4]];
    case (width)
      18: begin
        if (address[0]) word[8:0] = value[8:0];
        if (address[1]) word[17:9] = value[17:9];
      end
      9: if (address[3]) word[17:9] = value[8:0]; else word[8:0] = value[8:0];
      default:
        for (int index = 0; index < width; index++)
          word[data_bit(int'(address[3:0]) / width * width + index)] = value[index];
    endcase
    return word;
  endfunction

  function automatic logic [2:0] chip_select(input string decode);
    logic [2:0] value;
    value = '0;
    for (int index = 0; index < 3; index++) value[2 - index] = decode[2 + index] == "1";
    return value;
  endfunction

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);

  if (DATA_WIDTH_A == 36) begin : gen_wide
    // Pseudo dual port: port A writes 36 bits with four byte enables on
    // ADA[3:0], port B reads them, low half on DOA and high half on DOB.
    logic [8:0] wide_a, wide_b;

    assign wide_a = address_a[13:5];
    assign wide_b = address_b[13:5];

    initial if (DATA_WIDTH_B != 36) $fatal(1, "inject_dp16kd: 36-bit write with a %0d-bit read", DATA_WIDTH_B);

    always @(posedge clock_a) begin
      if (CEA && select_a && WEA) begin
        memory[{wide_a, 1'b0}] <= {address_a[1] ? data_in_a[17:9] : memory[{wide_a, 1'b0}][17:9],
                                   address_a[0] ? data_in_a[8:0] : memory[{wide_a, 1'b0}][8:0]};
        memory[{wide_a, 1'b1}] <= {address_a[3] ? data_in_b[17:9] : memory[{wide_a, 1'b1}][17:9],
                                   address_a[2] ? data_in_b[8:0] : memory[{wide_a, 1'b1}][8:0]};
      end
    end

    always @(posedge clock_b) begin
      if (RSTB) begin
        latch_a <= '0;
        latch_b <= '0;
      end else if (CEB && select_b) begin
        latch_a <= memory[{wide_b, 1'b0}];
        latch_b <= memory[{wide_b, 1'b1}];
      end
    end
  end else begin : gen_dual
    // port A
    always @(posedge clock_a) begin
      if (RSTA) begin
        latch_a <= '0;
      end else if (CEA && select_a) begin
        if (WEA) begin
          if (WRITEMODE_A == "WRITETHROUGH") latch_a <= data_in_a;
          else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_port(DATA_WIDTH_A, address_a);
          memory[address_a[13:4]] <= written_word(DATA_WIDTH_A, address_a, data_in_a);
        end else begin
          latch_a <= read_port(DATA_WIDTH_A, address_a);
        end
      end
    end

    // port B
    always @(posedge clock_b) begin
      if (RSTB) begin
        latch_b <= '0;
      end else if (CEB && select_b) begin
        if (WEB) begin
          if (WRITEMODE_B == "WRITETHROUGH") latch_b <= data_in_b;
          else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_port(DATA_WIDTH_B, address_b);
          memory[address_b[13:4]] <= written_word(DATA_WIDTH_B, address_b, data_in_b);
        end else begin
          latch_b <= read_port(DATA_WIDTH_B, address_b);
        end
      end
    end
  end

  // output registers
  if (REGMODE_A == "OUTREG") begin : gen_register_a
    always @(posedge (DATA_WIDTH_A == 36 ? clock_b : clock_a))
      if (RSTA) data_out_a <= '0; else if (OCEA) data_out_a <= latch_a;
  end else begin : gen_latch_a
    assign data_out_a = latch_a;
  end
  if (REGMODE_B == "OUTREG") begin : gen_register_b
    always @(posedge clock_b) if (RSTB) data_out_b <= '0; else if (OCEB) data_out_b <= latch_b;
  end else begin : gen_latch_b
    assign data_out_b = latch_b;
  end

  // invert one of the 18,432 bits, word in [14:5] and bit in [4:0]
  always @(posedge INJECT_STROBE) begin
    if (INJECT_RAM == 16'(INJECT_INDEX) && INJECT_BIT[4:0] < 18)
      memory[INJECT_BIT[14:5]][INJECT_BIT[4:0]] <= ~memory[INJECT_BIT[14:5]][INJECT_BIT[4:0]];
  end

endmodule
