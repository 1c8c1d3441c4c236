// ============================================================================
// mac_tail.sv : frame check sequence and output register
// ============================================================================

module mac_tail #(
  parameter int OUTPUT_STAGES = 0
) (
  input  logic       clk,
  input  logic       rst,

  // byte stage
  input  logic       in_en,
  input  logic       in_er,
  input  logic       in_crc,
  input  logic       in_fcs,
  input  logic [7:0] in_byte,

  // pins
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  logic        out_en;
  logic        out_er;
  logic [7:0]  out_byte;
  logic [31:0] crc;

  // ==========================================================================
  // CRC-32 and FCS
  // ==========================================================================

  // The FCS leaves from the low end of the register, one byte a cycle, and
  // the register refills with ones so it is ready for the next preamble.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_en   <= 1'b0;
      out_er   <= 1'b0;
      out_byte <= 8'h00;
      crc      <= '1;
    end else begin
      out_en <= in_en;
      out_er <= in_er;
      if (in_fcs) begin
        out_byte <= ~crc[7:0];
        crc      <= {8'hFF, crc[31:8]};
      end else if (in_crc) begin
        out_byte <= in_byte;
        crc      <= mdp_pkg::crc32_byte(crc, in_byte);
      end else begin
        out_byte <= in_en ? in_byte : 8'h00;
        crc      <= '1;
      end
    end

  // ==========================================================================
  // Output stages
  // ==========================================================================
  // The FCS logic can land far from the pins, so the finished byte passes
  // OUTPUT_STAGES plain registers, and the path that crosses the die carries
  // no logic. The last stage has no reset, so a reset reaches the pins only
  // through a clock edge and a byte in that stage always leaves. The feed
  // reader retires a frame on that rule.
  logic       pin_en;
  logic       pin_er;
  logic [7:0] pin_byte;

  if (OUTPUT_STAGES == 0) begin : g_direct
    assign pin_en   = out_en;
    assign pin_er   = out_er;
    assign pin_byte = out_byte;
  end else begin : g_staged
    /* verilator lint_off PROCASSINIT */
    logic [9:0] pin_stage = '0;
    /* verilator lint_on PROCASSINIT */

    if (OUTPUT_STAGES == 1) begin : g_single
      always_ff @(posedge clk)
        pin_stage <= {out_en, out_er, out_byte};
    end else begin : g_chain
      logic [9:0] stage [OUTPUT_STAGES-1];

      always_ff @(posedge clk or posedge rst)
        if (rst) begin
          for (int s = 0; s < OUTPUT_STAGES - 1; s++) stage[s] <= '0;
        end else begin
          stage[0] <= {out_en, out_er, out_byte};
          for (int s = 1; s < OUTPUT_STAGES - 1; s++) stage[s] <= stage[s-1];
        end

      always_ff @(posedge clk)
        pin_stage <= stage[OUTPUT_STAGES-2];
    end

    assign {pin_en, pin_er, pin_byte} = pin_stage;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================
  rgmii_tx pins (
    .clk     (clk),
    .tx_en   (pin_en),
    .tx_er   (pin_er),
    .tx_byte (pin_byte),
    .txc     (txc),
    .tx_ctl  (tx_ctl),
    .txd     (txd)
  );

endmodule
