// ============================================================================
// row_ram.sv : side-row memory with block RAM output registers
// ============================================================================

// The rows are instantiated as DP16KD columns because synthesis does not put
// a read register into the block RAM's own output register. Reads take two
// cycles: the address is taken at the end of cycle 1 and the word is held in
// the output register during cycle 3. A read of the word written at the same
// edge returns undefined data, which the caller must not use.
module row_ram #(
  parameter int WIDTH = 1040
) (
  input  logic             clk,

  input  logic             write,
  input  logic [8:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,

  input  logic [8:0]       read_addr,
  output logic [WIDTH-1:0] read_data
);

  localparam int COLUMNS = (WIDTH + 35) / 36;

  logic [36*COLUMNS-1:0] write_word;
  logic [36*COLUMNS-1:0] read_word;

  assign write_word = (36 * COLUMNS)'(write_data);
  assign read_data  = read_word[WIDTH-1:0];

  // ==========================================================================
  // Columns, 512 x 36, port A writes and port B reads
  // ==========================================================================
  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic [35:0] din;
    logic [35:0] dout;

    assign din                     = write_word[36 * c +: 36];
    assign read_word[36 * c +: 36] = dout;

    DP16KD #(
      .DATA_WIDTH_A        (36),
      .DATA_WIDTH_B        (36),
      .REGMODE_A           ("NOREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED")
    ) block (
      .CLKA (clk), .CEA (write), .OCEA (1'b0), .WEA (1'b1), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13(write_addr[8]), .ADA12(write_addr[7]), .ADA11(write_addr[6]),
      .ADA10(write_addr[5]), .ADA9 (write_addr[4]), .ADA8 (write_addr[3]),
      .ADA7 (write_addr[2]), .ADA6 (write_addr[1]), .ADA5 (write_addr[0]),
      .ADA4 (1'b0), .ADA3 (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
      .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]),
      .DIA13(din[13]), .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]),
      .DIA9 (din[9]),  .DIA8 (din[8]),  .DIA7 (din[7]),  .DIA6 (din[6]),
      .DIA5 (din[5]),  .DIA4 (din[4]),  .DIA3 (din[3]),  .DIA2 (din[2]),
      .DIA1 (din[1]),  .DIA0 (din[0]),
      .DIB17(din[35]), .DIB16(din[34]), .DIB15(din[33]), .DIB14(din[32]),
      .DIB13(din[31]), .DIB12(din[30]), .DIB11(din[29]), .DIB10(din[28]),
      .DIB9 (din[27]), .DIB8 (din[26]), .DIB7 (din[25]), .DIB6 (din[24]),
      .DIB5 (din[23]), .DIB4 (din[22]), .DIB3 (din[21]), .DIB2 (din[20]),
      .DIB1 (din[19]), .DIB0 (din[18]),
      .DOA17(dout[17]), .DOA16(dout[16]), .DOA15(dout[15]), .DOA14(dout[14]),
      .DOA13(dout[13]), .DOA12(dout[12]), .DOA11(dout[11]), .DOA10(dout[10]),
      .DOA9 (dout[9]),  .DOA8 (dout[8]),  .DOA7 (dout[7]),  .DOA6 (dout[6]),
      .DOA5 (dout[5]),  .DOA4 (dout[4]),  .DOA3 (dout[3]),  .DOA2 (dout[2]),
      .DOA1 (dout[1]),  .DOA0 (dout[0]),
      .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13(read_addr[8]), .ADB12(read_addr[7]), .ADB11(read_addr[6]),
      .ADB10(read_addr[5]), .ADB9 (read_addr[4]), .ADB8 (read_addr[3]),
      .ADB7 (read_addr[2]), .ADB6 (read_addr[1]), .ADB5 (read_addr[0]),
      .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
      .DOB17(dout[35]), .DOB16(dout[34]), .DOB15(dout[33]),
      .DOB14(dout[32]), .DOB13(dout[31]), .DOB12(dout[30]), .DOB11(dout[29]),
      .DOB10(dout[28]), .DOB9 (dout[27]), .DOB8 (dout[26]), .DOB7 (dout[25]),
      .DOB6 (dout[24]), .DOB5 (dout[23]), .DOB4 (dout[22]), .DOB3 (dout[21]),
      .DOB2 (dout[20]), .DOB1 (dout[19]), .DOB0 (dout[18])
    );
  end

endmodule
