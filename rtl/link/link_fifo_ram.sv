// ============================================================================
// link_fifo_ram.sv : dual-clock record FIFO storage, 1,024 x 36
// ============================================================================

module link_fifo_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read_clk,
  input  logic [9:0]  read_address,
  output logic [35:0] read_data
);

  logic [35:0] memory [1024];
  logic [35:0] read_stage;

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_address] <= write_data;

  // second read register, because the block RAM clock-to-out alone takes
  // half of the core cycle
  always_ff @(posedge read_clk) begin
    read_stage <= memory[read_address];
    read_data  <= read_stage;
  end

endmodule
