// ============================================================================
// mac_frame_tx.sv : generic RGMII frame sender
// ============================================================================

module mac_frame_tx (
  input  logic       clk,
  input  logic       rst,
  input  logic       s_valid,
  output logic       s_ready,
  input  logic [7:0] s_data,
  input  logic       s_last,
  output logic       frame_end,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    FCS,
    GAP
  } state_t;

  localparam int MIN_FRAME = 60;
  localparam int GAP_BYTES = 12;

  state_t     state;
  logic [5:0] count;
  logic [5:0] length;

  logic       byte_en;
  logic       byte_er;
  logic       byte_crc;
  logic       byte_fcs;
  logic       byte_end;
  logic [7:0] byte_data;

  assign s_ready = (state == DATA);

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  // A source that misses a byte inside the frame gets TX_ER on that byte, so
  // the PHY marks the frame bad rather than sending a shortened one.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= IDLE;
      count     <= '0;
      length    <= '0;
      byte_en   <= 1'b0;
      byte_er   <= 1'b0;
      byte_crc  <= 1'b0;
      byte_fcs  <= 1'b0;
      byte_end  <= 1'b0;
      byte_data <= 8'h00;
    end else begin
      byte_en   <= 1'b0;
      byte_er   <= 1'b0;
      byte_crc  <= 1'b0;
      byte_fcs  <= 1'b0;
      byte_end  <= 1'b0;
      byte_data <= 8'h00;

      unique case (state)
        IDLE:
          if (s_valid) begin
            state <= PREAMBLE;
            count <= '0;
          end

        PREAMBLE: begin
          byte_en   <= 1'b1;
          byte_data <= (count == 6'd7) ? 8'hD5 : 8'h55;
          count     <= count + 6'd1;
          if (count == 6'd7) begin
            state  <= DATA;
            length <= '0;
          end
        end

        DATA: begin
          byte_en   <= 1'b1;
          byte_crc  <= 1'b1;
          byte_er   <= ~s_valid;
          byte_data <= s_valid ? s_data : 8'h00;
          if (length != 6'(MIN_FRAME)) length <= length + 6'd1;
          if (s_valid && s_last) begin
            count <= '0;
            state <= state_t'((length < 6'(MIN_FRAME - 1)) ? PAD : FCS);
          end
        end

        PAD: begin
          byte_en  <= 1'b1;
          byte_crc <= 1'b1;
          length   <= length + 6'd1;
          if (length == 6'(MIN_FRAME - 1)) state <= FCS;
        end

        FCS: begin
          byte_en  <= 1'b1;
          byte_fcs <= 1'b1;
          count    <= count + 6'd1;
          if (count == 6'd3) begin
            byte_end <= 1'b1;
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          count <= count + 6'd1;
          if (count == 6'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  // ==========================================================================
  // Frame end
  // ==========================================================================
  // High in the cycle in which the last FCS byte waits at the ODDRX1F inputs,
  // so the cells take it on the edge that ends the cycle. The flag follows
  // the byte through the tail's output register.
  always_ff @(posedge clk or posedge rst)
    if (rst) frame_end <= 1'b0;
    else     frame_end <= byte_end;

  // ==========================================================================
  // FCS and pins
  // ==========================================================================
  mac_tail tail (
    .clk     (clk),
    .rst     (rst),
    .in_en   (byte_en),
    .in_er   (byte_er),
    .in_crc  (byte_crc),
    .in_fcs  (byte_fcs),
    .in_byte (byte_data),
    .txc     (txc),
    .tx_ctl  (tx_ctl),
    .txd     (txd)
  );

endmodule
