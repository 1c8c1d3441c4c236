// ============================================================================
// mdio_master.sv : clause 22 MDIO read and write
// ============================================================================

module mdio_master #(
  parameter int DIVIDER = 20          // MDC = core_clk / (2 x DIVIDER), 2.25 MHz
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  input  logic        mdio_in,
  output logic        mdio_out,
  output logic        mdio_oe
);

  // ==========================================================================
  // Frame: 32 preamble bits, then start, op, addresses, turnaround, data
  // ==========================================================================
  logic [63:0] shift;
  logic [6:0]  bit_count;
  logic [$clog2(DIVIDER)-1:0] divide;
  logic        reading;
  logic        mdio_sample;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy      <= 1'b0;
      mdc       <= 1'b0;
      divide    <= '0;
      bit_count <= '0;
      shift     <= '0;
      reading   <= 1'b0;
      read_data <= '0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        bit_count <= 7'd64;
        divide    <= '0;
        shift     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                      read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
      end
    end else if (divide != $bits(divide)'(DIVIDER - 1)) begin
      divide <= divide + 1'b1;
    end else begin
      divide <= '0;
      mdc    <= !mdc;
      if (mdc) begin
        // falling edge: present the next bit
        if (bit_count == 0) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end else begin
          mdio_out  <= shift[63];
          mdio_oe   <= !(reading && bit_count <= 7'd18);
          shift     <= {shift[62:0], 1'b0};
          bit_count <= bit_count - 7'd1;
        end
      end else if (reading && bit_count < 7'd16) begin
        // rising edge after each of the PHY's 16 data bits
        read_data <= {read_data[14:0], mdio_sample};
      end
    end

  assign mdio_sample = mdio_in;

endmodule
