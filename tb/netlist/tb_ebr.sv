// ============================================================================
// tb_ebr.sv : DP16KD model check against a reference array
// ============================================================================

`timescale 1ps / 1ps

module tb_ebr;

  logic clk = 1'b0;
  always #5000 clk = ~clk;

  // ==========================================================================
  // 512 x 36, port A writes, port B reads
  // ==========================================================================
  logic [8:0]  wide_write_address;
  logic [8:0]  wide_read_address;
  logic [35:0] wide_data;
  logic [3:0]  wide_enable;
  logic [35:0] wide_out;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"))
  wide (
    .DIA17(wide_data[17]), .DIA16(wide_data[16]), .DIA15(wide_data[15]), .DIA14(wide_data[14]),
    .DIA13(wide_data[13]), .DIA12(wide_data[12]), .DIA11(wide_data[11]), .DIA10(wide_data[10]),
    .DIA9(wide_data[9]), .DIA8(wide_data[8]), .DIA7(wide_data[7]), .DIA6(wide_data[6]),
    .DIA5(wide_data[5]), .DIA4(wide_data[4]), .DIA3(wide_data[3]), .DIA2(wide_data[2]),
    .DIA1(wide_data[1]), .DIA0(wide_data[0]),
    .DIB17(wide_data[35]), .DIB16(wide_data[34]), .DIB15(wide_data[33]), .DIB14(wide_data[32]),
    .DIB13(wide_data[31]), .DIB12(wide_data[30]), .DIB11(wide_data[29]), .DIB10(wide_data[28]),
    .DIB9(wide_data[27]), .DIB8(wide_data[26]), .DIB7(wide_data[25]), .DIB6(wide_data[24]),
    .DIB5(wide_data[23]), .DIB4(wide_data[22]), .DIB3(wide_data[21]), .DIB2(wide_data[20]),
    .DIB1(wide_data[19]), .DIB0(wide_data[18]),
    .ADA13(wide_write_address[8]), .ADA12(wide_write_address[7]), .ADA11(wide_write_address[6]),
    .ADA10(wide_write_address[5]), .ADA9(wide_write_address[4]), .ADA8(wide_write_address[3]),
    .ADA7(wide_write_address[2]), .ADA6(wide_write_address[1]), .ADA5(wide_write_address[0]),
    .ADA4(1'b0), .ADA3(wide_enable[3]), .ADA2(wide_enable[2]), .ADA1(wide_enable[1]),
    .ADA0(wide_enable[0]),
    .ADB13(wide_read_address[8]), .ADB12(wide_read_address[7]), .ADB11(wide_read_address[6]),
    .ADB10(wide_read_address[5]), .ADB9(wide_read_address[4]), .ADB8(wide_read_address[3]),
    .ADB7(wide_read_address[2]), .ADB6(wide_read_address[1]), .ADB5(wide_read_address[0]),
    .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEA(1'b1), .OCEA(1'b0), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(wide_out[17]), .DOA16(wide_out[16]), .DOA15(wide_out[15]), .DOA14(wide_out[14]),
    .DOA13(wide_out[13]), .DOA12(wide_out[12]), .DOA11(wide_out[11]), .DOA10(wide_out[10]),
    .DOA9(wide_out[9]), .DOA8(wide_out[8]), .DOA7(wide_out[7]), .DOA6(wide_out[6]),
    .DOA5(wide_out[5]), .DOA4(wide_out[4]), .DOA3(wide_out[3]), .DOA2(wide_out[2]),
    .DOA1(wide_out[1]), .DOA0(wide_out[0]),
    .DOB17(wide_out[35]), .DOB16(wide_out[34]), .DOB15(wide_out[33]), .DOB14(wide_out[32]),
    .DOB13(wide_out[31]), .DOB12(wide_out[30]), .DOB11(wide_out[29]), .DOB10(wide_out[28]),
    .DOB9(wide_out[27]), .DOB8(wide_out[26]), .DOB7(wide_out[25]), .DOB6(wide_out[24]),
    .DOB5(wide_out[23]), .DOB4(wide_out[22]), .DOB3(wide_out[21]), .DOB2(wide_out[20]),
    .DOB1(wide_out[19]), .DOB0(wide_out[18]));

  // ==========================================================================
  // 1,024 x 18, read before write on port A, port B reads
  // ==========================================================================
  logic [9:0]  narrow_write_address;
  logic [9:0]  narrow_read_address;
  logic [17:0] narrow_data;
  logic        narrow_write;
  logic [17:0] narrow_out_a;
  logic [17:0] narrow_out_b;

  // EBR_PLANT sets port A to NORMAL while the reference expects the old word
`ifdef EBR_PLANT
  localparam string NARROW_MODE = "NORMAL";
`else
  localparam string NARROW_MODE = "READBEFOREWRITE";
`endif

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A(NARROW_MODE),
           .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"))
  narrow (
    .DIA17(narrow_data[17]), .DIA16(narrow_data[16]), .DIA15(narrow_data[15]),
    .DIA14(narrow_data[14]), .DIA13(narrow_data[13]), .DIA12(narrow_data[12]),
    .DIA11(narrow_data[11]), .DIA10(narrow_data[10]), .DIA9(narrow_data[9]), .DIA8(narrow_data[8]),
    .DIA7(narrow_data[7]), .DIA6(narrow_data[6]), .DIA5(narrow_data[5]), .DIA4(narrow_data[4]),
    .DIA3(narrow_data[3]), .DIA2(narrow_data[2]), .DIA1(narrow_data[1]), .DIA0(narrow_data[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADA13(narrow_write_address[9]), .ADA12(narrow_write_address[8]),
    .ADA11(narrow_write_address[7]), .ADA10(narrow_write_address[6]),
    .ADA9(narrow_write_address[5]), .ADA8(narrow_write_address[4]),
    .ADA7(narrow_write_address[3]), .ADA6(narrow_write_address[2]),
    .ADA5(narrow_write_address[1]), .ADA4(narrow_write_address[0]),
    .ADA3(1'b0), .ADA2(1'b0), .ADA1(narrow_write), .ADA0(narrow_write),
    .ADB13(narrow_read_address[9]), .ADB12(narrow_read_address[8]),
    .ADB11(narrow_read_address[7]), .ADB10(narrow_read_address[6]),
    .ADB9(narrow_read_address[5]), .ADB8(narrow_read_address[4]),
    .ADB7(narrow_read_address[3]), .ADB6(narrow_read_address[2]),
    .ADB5(narrow_read_address[1]), .ADB4(narrow_read_address[0]),
    .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(narrow_write), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(narrow_out_a[17]), .DOA16(narrow_out_a[16]), .DOA15(narrow_out_a[15]),
    .DOA14(narrow_out_a[14]), .DOA13(narrow_out_a[13]), .DOA12(narrow_out_a[12]),
    .DOA11(narrow_out_a[11]), .DOA10(narrow_out_a[10]), .DOA9(narrow_out_a[9]),
    .DOA8(narrow_out_a[8]), .DOA7(narrow_out_a[7]), .DOA6(narrow_out_a[6]),
    .DOA5(narrow_out_a[5]), .DOA4(narrow_out_a[4]), .DOA3(narrow_out_a[3]),
    .DOA2(narrow_out_a[2]), .DOA1(narrow_out_a[1]), .DOA0(narrow_out_a[0]),
    .DOB17(narrow_out_b[17]), .DOB16(narrow_out_b[16]), .DOB15(narrow_out_b[15]),
    .DOB14(narrow_out_b[14]), .DOB13(narrow_out_b[13]), .DOB12(narrow_out_b[12]),
    .DOB11(narrow_out_b[11]), .DOB10(narrow_out_b[10]), .DOB9(narrow_out_b[9]),
    .DOB8(narrow_out_b[8]), .DOB7(narrow_out_b[7]), .DOB6(narrow_out_b[6]),
    .DOB5(narrow_out_b[5]), .DOB4(narrow_out_b[4]), .DOB3(narrow_out_b[3]),
    .DOB2(narrow_out_b[2]), .DOB1(narrow_out_b[1]), .DOB0(narrow_out_b[0]));

  // ==========================================================================
  // Stimulus and reference
  // ==========================================================================
  logic [35:0] wide_model   [512];
  logic [17:0] narrow_model [1024];
  int          errors = 0;
  int          reads  = 0;

  task automatic expect_value(input string what, input logic [35:0] got, input logic [35:0] want);
    reads++;
    if (got !== want) begin
      errors++;
      if (errors <= 10) $display("EBR: %s read %h, expected %h", what, got, want);
    end
  endtask

  initial begin
    logic [35:0] old_word;
    for (int i = 0; i < 512; i++) wide_model[i] = '0;
    for (int i = 0; i < 1024; i++) narrow_model[i] = '0;
    wide_enable  = '0;
    narrow_write = 1'b0;
    wide_write_address = '0;
    wide_read_address  = '0;
    narrow_write_address = '0;
    narrow_read_address  = '0;
    wide_data   = '0;
    narrow_data = '0;

    for (int step = 0; step < 4000; step++) begin
      @(negedge clk);
      wide_write_address   = 9'($urandom_range(0, 31));
      wide_read_address    = 9'($urandom_range(0, 31));
      wide_data            = {$urandom, $urandom};
      wide_enable          = 4'($urandom);
      narrow_write_address = 10'($urandom_range(0, 31));
      narrow_read_address  = 10'($urandom_range(0, 31));
      narrow_data          = 18'($urandom);
      narrow_write         = 1'($urandom);

      // expected values sampled before the edge
      @(posedge clk);
      old_word = 36'(narrow_model[narrow_write_address]);
      for (int k = 0; k < 4; k++)
        if (wide_enable[k]) wide_model[wide_write_address][9 * k +: 9] = wide_data[9 * k +: 9];
      if (narrow_write) narrow_model[narrow_write_address] = narrow_data;

      #1000;
      if (wide_read_address != wide_write_address)
        expect_value("36-bit port B", wide_out, wide_model[wide_read_address]);
      if (narrow_read_address != narrow_write_address)
        expect_value("18-bit port B", 36'(narrow_out_b), 36'(narrow_model[narrow_read_address]));
      expect_value("18-bit port A", 36'(narrow_out_a), narrow_write ? old_word
                   : 36'(narrow_model[narrow_write_address]));
    end

    $display("EBR: %0d reads, %0d errors", reads, errors);
    $display("EBR: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
