// ============================================================================
// feed_mac.sv : feed port headers, checksums and RGMII
// ============================================================================

module feed_mac
  import tx_pkg::*;
#(
  parameter int ROUTE_STAGES = 1
) (
  input  logic                clk,
  input  logic                rst,

  // port registers, core domain, changed only while the port is disabled
  input  mdp_pkg::port_cfg_t  cfg,
  output logic                ready,

  // frame, held from the descriptor load until the frame retires
  input  logic                active,
  input  logic [10:0]         frame_length,
  input  logic [15:0]         frame_sum,

  // byte stream
  input  phase_t              stream_phase,
  input  logic [5:0]          stream_index,
  input  logic [7:0]          stream_payload,

  // pins
  output logic                txc,
  output logic                tx_ctl,
  output logic [3:0]          txd
);

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic               enable_sync;
  /* verilator lint_off PROCASSINIT */
  logic [2:0]         enable_delay = '0;
  /* verilator lint_on PROCASSINIT */
  // the enable bit of the shadow is unused, it crosses on its own
  /* verilator lint_off UNUSEDSIGNAL */
  mdp_pkg::port_cfg_t shadow;
  /* verilator lint_on UNUSEDSIGNAL */

  tx_sync #(.WIDTH(1)) enable_synchronizer (.clk(clk), .in(cfg.enable), .out(enable_sync));

  // The reader sits between the two MACs of its pair, so active and ready
  // cross to it and back through registers at this end.
  logic active_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) active_q <= 1'b0;
    else     active_q <= active;

  // ready waits for the header sums below to settle on the frozen shadow.
  // It has no reset, like the shadow and the sums, so a transmit-domain
  // reset never shows an enabled port as disabled to the reader.
  always_ff @(posedge clk) begin
    enable_delay <= {enable_delay[1:0], enable_sync};
    ready        <= enable_delay[2] && enable_sync;
  end

  // The shadow follows the core registers while the port is disabled and
  // idle, and freezes once the enable has crossed. The registers are written
  // before the enable, so the last copy is taken from settled values. Its
  // hold is the enable three cycles late (enable_delay[2]) and active one
  // cycle late: active rises two cycles after ready (this register and the
  // reader's copy), which is the enable one cycle late, so the shadow never
  // loads in a cycle with active high.
  always_ff @(posedge clk)
    if (!enable_delay[2] && !active_q) shadow <= cfg;

`ifndef SYNTHESIS
  // The shadow holds still from the cycle that the frame is taken to the
  // cycle that it retires.
  mdp_pkg::port_cfg_t shadow_seen;
  logic               active_seen;

  always_ff @(posedge clk) begin
    shadow_seen <= shadow;
    active_seen <= active;
    if (active_seen)
      assert (shadow == shadow_seen)
        else $error("feed_mac: shadow loaded while a frame is active");
  end
`endif

  // ==========================================================================
  // Header sums
  // ==========================================================================
  logic [16:0] sum_source_ip;
  logic [16:0] sum_destination_ip;
  logic [16:0] sum_ip_fixed;
  logic [16:0] sum_ports;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [18:0] ip_partial;
  logic [18:0] udp_partial;
  logic [18:0] udp_payload;
  logic [19:0] ip_sum;
  logic [19:0] udp_sum;
  logic [16:0] ip_fold;
  logic [16:0] udp_fold;
  logic [15:0] ip_checksum;
  logic [15:0] udp_checksum;
  logic [15:0] ip_folded;
  logic [15:0] udp_folded;

  assign ip_folded  = ip_fold[15:0] + {15'd0, ip_fold[16]};
  assign udp_folded = udp_fold[15:0] + {15'd0, udp_fold[16]};

  // Every term is held for the whole frame, and the checksums are first
  // needed 32 cycles after the descriptor load, well after the five stages.
  always_ff @(posedge clk) begin
    sum_source_ip      <= {1'b0, shadow.src_ip[31:16]} + {1'b0, shadow.src_ip[15:0]};
    sum_destination_ip <= {1'b0, shadow.dst_ip[31:16]} + {1'b0, shadow.dst_ip[15:0]};
    sum_ip_fixed       <= 17'h0_8500 + {1'b0, shadow.ttl, 8'h11};
    sum_ports          <= {1'b0, shadow.src_port} + {1'b0, shadow.dst_port};
    ip_total           <= 16'(frame_length) + 16'd28;
    udp_length         <= 16'(frame_length) + 16'd8;

    ip_partial         <= 19'(sum_source_ip) + 19'(sum_destination_ip);
    udp_partial        <= 19'(sum_ports) + 19'(udp_length) + 19'(udp_length);
    udp_payload        <= 19'(frame_sum) + 19'h0011;

    ip_sum             <= 20'(ip_partial) + 20'(sum_ip_fixed) + 20'(ip_total);
    udp_sum            <= 20'(ip_partial) + 20'(udp_partial) + 20'(udp_payload);

    ip_fold            <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
    udp_fold           <= {1'b0, udp_sum[15:0]} + {13'd0, udp_sum[19:16]};

    ip_checksum        <= ~ip_folded;
    udp_checksum       <= (udp_folded == 16'hFFFF) ? 16'hFFFF : ~udp_folded;
  end

  // ==========================================================================
  // Header bytes
  // ==========================================================================
  logic [HEADER_BYTES*8-1:0] header;

  assign header = {
    shadow.dst_mac, shadow.src_mac, 16'h0800,
    8'h45, 8'h00, ip_total, 16'h0000, 16'h4000, shadow.ttl, 8'h11, ip_checksum,
    shadow.src_ip, shadow.dst_ip,
    shadow.src_port, shadow.dst_port, udp_length, udp_checksum
  };

  // ==========================================================================
  // Route stages
  // ==========================================================================

  // Equal on both ports of a pair, so A and B leave in the same cycle.
  phase_t     route_phase   [ROUTE_STAGES];
  logic [5:0] route_index   [ROUTE_STAGES];
  logic [7:0] route_payload [ROUTE_STAGES];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < ROUTE_STAGES; s++) begin
        route_phase[s]   <= PHASE_IDLE;
        route_index[s]   <= '0;
        route_payload[s] <= '0;
      end
    end else begin
      route_phase[0]   <= stream_phase;
      route_index[0]   <= stream_index;
      route_payload[0] <= stream_payload;
      for (int s = 1; s < ROUTE_STAGES; s++) begin
        route_phase[s]   <= route_phase[s-1];
        route_index[s]   <= route_index[s-1];
        route_payload[s] <= route_payload[s-1];
      end
    end

  phase_t     byte_phase;
  logic [5:0] byte_index;
  logic [7:0] byte_payload;

  assign byte_phase   = route_phase[ROUTE_STAGES-1];
  assign byte_index   = route_index[ROUTE_STAGES-1];
  assign byte_payload = route_payload[ROUTE_STAGES-1];

  // ==========================================================================
  // Header word select
  // ==========================================================================

  // The 42-byte header is read in two steps, an eight-byte word and then a
  // byte of it, so that no single stage holds a 42-way byte multiplexer.
  localparam int HEADER_WORDS = (HEADER_BYTES + 7) / 8;

  logic [HEADER_WORDS*64-1:0] header_padded;
  phase_t                     word_phase;
  logic [5:0]                 word_index;
  logic [7:0]                 word_payload;
  logic [63:0]                word_data;

  assign header_padded = {header, {(HEADER_WORDS*64 - HEADER_BYTES*8){1'b0}}};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_phase   <= PHASE_IDLE;
      word_index   <= '0;
      word_payload <= '0;
      word_data    <= '0;
    end else begin
      word_phase   <= byte_phase;
      word_index   <= byte_index;
      word_payload <= byte_payload;
      word_data    <= header_padded[64*(HEADER_WORDS-1-32'(byte_index[5:3])) +: 64];
    end

  // ==========================================================================
  // Byte select
  // ==========================================================================
  logic       byte_en;
  logic       byte_crc;
  logic       byte_fcs;
  logic [7:0] byte_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      byte_en   <= 1'b0;
      byte_crc  <= 1'b0;
      byte_fcs  <= 1'b0;
      byte_data <= 8'h00;
    end else begin
      byte_en   <= 1'b0;
      byte_crc  <= 1'b0;
      byte_fcs  <= 1'b0;
      byte_data <= 8'h00;
      if (active_q)
        unique case (word_phase)
          PHASE_PREAMBLE: begin
            byte_en   <= 1'b1;
            byte_data <= (word_index == 6'd7) ? 8'hD5 : 8'h55;
          end
          PHASE_HEADER: begin
            byte_en   <= 1'b1;
            byte_crc  <= 1'b1;
            byte_data <= word_data[8*(7-32'(word_index[2:0])) +: 8];
          end
          PHASE_PAYLOAD: begin
            byte_en   <= 1'b1;
            byte_crc  <= 1'b1;
            byte_data <= word_payload;
          end
          PHASE_PAD: begin
            byte_en   <= 1'b1;
            byte_crc  <= 1'b1;
          end
          PHASE_FCS: begin
            byte_en   <= 1'b1;
            byte_fcs  <= 1'b1;
          end
          default: ;
        endcase
    end

  // ==========================================================================
  // FCS and pins
  // ==========================================================================
  // The byte select can land far from the pins, and the A and B ports of a
  // pair leave from opposite corners of the die, so the finished bytes pass
  // TAIL_STAGES registers after the FCS logic. Both MACs of a pair have the
  // same number.
  mac_tail #(.OUTPUT_STAGES(TAIL_STAGES)) tail (
    .clk     (clk),
    .rst     (rst),
    .in_en   (byte_en),
    .in_er   (1'b0),
    .in_crc  (byte_crc),
    .in_fcs  (byte_fcs),
    .in_byte (byte_data),
    .txc     (txc),
    .tx_ctl  (tx_ctl),
    .txd     (txd)
  );

endmodule
