// ============================================================================
// ebr_prims.sv : behavioural DP16KD block RAM for netlist simulation
// ============================================================================

`timescale 1ps / 1ps

// The model covers the configurations that synthesis produces: both ports at
// 9 or 18 bits (true dual port), or 36 bits with port A writing and port B
// reading (pseudo dual port). Other widths stop the simulation at time zero.
// GSR is accepted and not modelled. A read on one port in the same time step
// as a write to the same word on the other port returns the old word, where
// the device gives undefined data.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter        CSDECODE_A          = "0b000",
  parameter        CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED",
  parameter string INIT_DATA           = "STATIC",
  parameter logic [319:0] INITVAL_00 = 320'h0,
  parameter logic [319:0] INITVAL_01 = 320'h0,
  parameter logic [319:0] INITVAL_02 = 320'h0,
  parameter logic [319:0] INITVAL_03 = 320'h0,
  parameter logic [319:0] INITVAL_04 = 320'h0,
  parameter logic [319:0] INITVAL_05 = 320'h0,
  parameter logic [319:0] INITVAL_06 = 320'h0,
  parameter logic [319:0] INITVAL_07 = 320'h0,
  parameter logic [319:0] INITVAL_08 = 320'h0,
  parameter logic [319:0] INITVAL_09 = 320'h0,
  parameter logic [319:0] INITVAL_0A = 320'h0,
  parameter logic [319:0] INITVAL_0B = 320'h0,
  parameter logic [319:0] INITVAL_0C = 320'h0,
  parameter logic [319:0] INITVAL_0D = 320'h0,
  parameter logic [319:0] INITVAL_0E = 320'h0,
  parameter logic [319:0] INITVAL_0F = 320'h0,
  parameter logic [319:0] INITVAL_10 = 320'h0,
  parameter logic [319:0] INITVAL_11 = 320'h0,
  parameter logic [319:0] INITVAL_12 = 320'h0,
  parameter logic [319:0] INITVAL_13 = 320'h0,
  parameter logic [319:0] INITVAL_14 = 320'h0,
  parameter logic [319:0] INITVAL_15 = 320'h0,
  parameter logic [319:0] INITVAL_16 = 320'h0,
  parameter logic [319:0] INITVAL_17 = 320'h0,
  parameter logic [319:0] INITVAL_18 = 320'h0,
  parameter logic [319:0] INITVAL_19 = 320'h0,
  parameter logic [319:0] INITVAL_1A = 320'h0,
  parameter logic [319:0] INITVAL_1B = 320'h0,
  parameter logic [319:0] INITVAL_1C = 320'h0,
  parameter logic [319:0] INITVAL_1D = 320'h0,
  parameter logic [319:0] INITVAL_1E = 320'h0,
  parameter logic [319:0] INITVAL_1F = 320'h0,
  parameter logic [319:0] INITVAL_20 = 320'h0,
  parameter logic [319:0] INITVAL_21 = 320'h0,
  parameter logic [319:0] INITVAL_22 = 320'h0,
  parameter logic [319:0] INITVAL_23 = 320'h0,
  parameter logic [319:0] INITVAL_24 = 320'h0,
  parameter logic [319:0] INITVAL_25 = 320'h0,
  parameter logic [319:0] INITVAL_26 = 320'h0,
  parameter logic [319:0] INITVAL_27 = 320'h0,
  parameter logic [319:0] INITVAL_28 = 320'h0,
  parameter logic [319:0] INITVAL_29 = 320'h0,
  parameter logic [319:0] INITVAL_2A = 320'h0,
  parameter logic [319:0] INITVAL_2B = 320'h0,
  parameter logic [319:0] INITVAL_2C = 320'h0,
  parameter logic [319:0] INITVAL_2D = 320'h0,
  parameter logic [319:0] INITVAL_2E = 320'h0,
  parameter logic [319:0] INITVAL_2F = 320'h0,
  parameter logic [319:0] INITVAL_30 = 320'h0,
  parameter logic [319:0] INITVAL_31 = 320'h0,
  parameter logic [319:0] INITVAL_32 = 320'h0,
  parameter logic [319:0] INITVAL_33 = 320'h0,
  parameter logic [319:0] INITVAL_34 = 320'h0,
  parameter logic [319:0] INITVAL_35 = 320'h0,
  parameter logic [319:0] INITVAL_36 = 320'h0,
  parameter logic [319:0] INITVAL_37 = 320'h0,
  parameter logic [319:0] INITVAL_38 = 320'h0,
  parameter logic [319:0] INITVAL_39 = 320'h0,
  parameter logic [319:0] INITVAL_3A = 320'h0,
  parameter logic [319:0] INITVAL_3B = 320'h0,
  parameter logic [319:0] INITVAL_3C = 320'h0,
  parameter logic [319:0] INITVAL_3D = 320'h0,
  parameter logic [319:0] INITVAL_3E = 320'h0,
  parameter logic [319:0] INITVAL_3F = 320'h0,
  parameter int    WID                 = 0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  logic ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  logic ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // ==========================================================================
  // Configuration
  // ==========================================================================
  localparam bit WIDE = DATA_WIDTH_A == 36;

  // 1,024 words of 18 bits in 20-bit slots, word 0 lowest
  localparam logic [20479:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  // chip-select code, the last three characters of "0bxxx"
  localparam logic [2:0] CS_MATCH_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam logic [2:0] CS_MATCH_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  function automatic int shift_of(input int width);
    return width == 36 ? 5 : width == 18 ? 4 : 3;
  endfunction

  localparam int SHIFT_A = shift_of(DATA_WIDTH_A);
  localparam int SHIFT_B = shift_of(DATA_WIDTH_B);
  localparam int BYTES_A = DATA_WIDTH_A / 9;
  localparam int BYTES_B = DATA_WIDTH_B / 9;

  initial begin
    if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)
        || !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36)
        || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CSDECODE_A[39:24] != "0b" || CSDECODE_B[39:24] != "0b")
      $fatal(1, "DP16KD model: CSDECODE %s %s not understood", CSDECODE_A, CSDECODE_B);
    if (!(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG"))
      $fatal(1, "DP16KD model: REGMODE %s %s not modelled", REGMODE_A, REGMODE_B);
    if (!(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
      $fatal(1, "DP16KD model: RESETMODE %s not modelled", RESETMODE);
  end

  // ==========================================================================
  // Array, 2,048 bytes of 9 bits
  // ==========================================================================
  logic [8:0] memory [2048];

  initial
    for (int word = 0; word < 1024; word++) begin
      memory[2 * word]     = INITVAL[20 * word +: 9];
      memory[2 * word + 1] = INITVAL[20 * word + 9 +: 9];
    end

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        clock_a;
  logic        clock_b;
  logic        select_a;
  logic        select_b;
  logic [13:0] address_a;
  logic [13:0] address_b;
  logic [35:0] data_in;
  logic [10:0] word_a;
  logic [10:0] word_b;
  logic [3:0]  enable_a;
  logic [3:0]  enable_b;

  assign clock_a   = CLKAMUX == "INV" ? ~CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? ~CLKB : CLKB;
  assign select_a  = {CSA2, CSA1, CSA0} == CS_MATCH_A;
  assign select_b  = {CSB2, CSB1, CSB0} == CS_MATCH_B;
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data_in   = {{DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0},
                      {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}};

  // first byte of the addressed word, and the byte enables on the low address bits
  assign word_a   = 11'((32'(address_a) >> SHIFT_A) * BYTES_A);
  assign word_b   = 11'((32'(address_b) >> SHIFT_B) * BYTES_B);
  assign enable_a = DATA_WIDTH_A == 36 ? address_a[3:0] : DATA_WIDTH_A == 18 ? {2'b00, address_a[1:0]} : 4'b0001;
  assign enable_b = DATA_WIDTH_B == 18 ? {2'b00, address_b[1:0]} : 4'b0001;

  function automatic logic [35:0] read_word(input logic [10:0] first, input int bytes);
    logic [35:0] value = '0;
    for (int k = 0; k < bytes; k++) value[9 * k +: 9] = memory[first + 11'(k)];
    return value;
  endfunction

  // ==========================================================================
  // Port A
  // ==========================================================================
  // In the 36-bit mode port A only writes, taking DIB as the upper half.
  logic [17:0] latch_a;
  logic [17:0] out_reg_a;
  logic [17:0] written_a;

  always_comb begin
    written_a = 18'(read_word(word_a, BYTES_A));
    for (int k = 0; k < BYTES_A && k < 2; k++)
      if (enable_a[k]) written_a[9 * k +: 9] = data_in[9 * k +: 9];
  end

  always @(posedge clock_a)
    if (CEA && select_a && WEA)
      for (int k = 0; k < BYTES_A; k++)
        if (enable_a[k]) memory[word_a + 11'(k)] <= data_in[9 * k +: 9];

  always @(posedge clock_a or posedge (RSTA && RESETMODE == "ASYNC"))
    if (RSTA) begin
      latch_a <= '0;
    end else if (!WIDE && CEA && select_a) begin
      if (!WEA)                               latch_a <= 18'(read_word(word_a, BYTES_A));
      else if (WRITEMODE_A == "WRITETHROUGH")    latch_a <= written_a;
      else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= 18'(read_word(word_a, BYTES_A));
    end

  always @(posedge clock_a or posedge (RSTA && RESETMODE == "ASYNC"))
    if (RSTA)      out_reg_a <= '0;
    else if (OCEA) out_reg_a <= latch_a;

  // ==========================================================================
  // Port B
  // ==========================================================================
  logic [35:0] latch_b;
  logic [35:0] out_reg_b;
  logic [35:0] written_b;

  always_comb begin
    written_b = read_word(word_b, BYTES_B);
    for (int k = 0; k < BYTES_B; k++)
      if (enable_b[k]) written_b[9 * k +: 9] = data_in[18 + 9 * k +: 9];
  end

  always @(posedge clock_b)
    if (!WIDE && CEB && select_b && WEB)
      for (int k = 0; k < BYTES_B; k++)
        if (enable_b[k]) memory[word_b + 11'(k)] <= data_in[18 + 9 * k +: 9];

  always @(posedge clock_b or posedge (RSTB && RESETMODE == "ASYNC"))
    if (RSTB) begin
      latch_b <= '0;
    end else if (CEB && select_b) begin
      if (WIDE || !WEB)                          latch_b <= read_word(word_b, BYTES_B);
      else if (WRITEMODE_B == "WRITETHROUGH")    latch_b <= written_b;
      else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(word_b, BYTES_B);
    end

  always @(posedge clock_b or posedge (RSTB && RESETMODE == "ASYNC"))
    if (RSTB)      out_reg_b <= '0;
    else if (OCEB) out_reg_b <= latch_b;

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // The 36-bit read word leaves on DOA (bits 17:0) and DOB (bits 35:18).
  logic [17:0] data_out_a;
  logic [17:0] data_out_b;
  logic [35:0] read_b;

  assign read_b     = REGMODE_B == "OUTREG" ? out_reg_b : latch_b;
  assign data_out_a = WIDE ? read_b[17:0] : REGMODE_A == "OUTREG" ? out_reg_a : latch_a;
  assign data_out_b = WIDE ? read_b[35:18] : read_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  initial begin
    latch_a   = '0;
    latch_b   = '0;
    out_reg_a = '0;
    out_reg_b = '0;
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
