// ============================================================================
// feed_buffer.sv : dual-clock datagram buffer, 1536 x 32
// ============================================================================

module feed_buffer (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [31:0] write_data,

  input  logic        read_clk,
  input  logic [10:0] read_address,
  output logic [31:0] read_data
);

  localparam int BANKS = tx_pkg::BUFFER_WORDS / 512;

  // One EBR per bank. Each bank output is registered beside its EBR before
  // the bank select, because the EBR clock-to-output alone is over 4 ns.
  logic [31:0] bank_data [BANKS];
  logic [1:0]  bank_read;
  logic [1:0]  bank_select;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [31:0] ram [0:511];
    logic [31:0] ram_data;

    always_ff @(posedge write_clk)
      if (write_enable && write_address[10:9] == 2'(b)) ram[write_address[8:0]] <= write_data;

    always_ff @(posedge read_clk) begin
      ram_data     <= ram[read_address[8:0]];
      bank_data[b] <= ram_data;
    end
  end

  always_ff @(posedge read_clk) begin
    bank_read   <= read_address[10:9];
    bank_select <= bank_read;
  end

  assign read_data = bank_data[bank_select];

endmodule
