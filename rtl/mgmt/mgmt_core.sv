// ============================================================================
// mgmt_core.sv : request parser, register access and reply builder
// ============================================================================

module mgmt_core (
  input  logic        clk,
  input  logic        rst,

  // received frames
  input  logic        frame_ready,
  input  logic [8:0]  frame_length,
  output logic [8:0]  read_index,
  input  logic [7:0]  read_data,
  output logic        frame_release,

  // reply frames
  input  logic        reply_slot_free,
  output logic        reply_write,
  output logic [8:0]  reply_index,
  output logic [7:0]  reply_data,
  output logic        reply_commit,
  output logic [8:0]  reply_length,

  // register bus
  output logic        bus_write,
  output logic        bus_read,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,     // three cycles after bus_read
  output logic [31:0] probe_address,
  input  logic        probe_mapped,      // two cycles after probe_address's word

  // own addresses
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  output logic [31:0] requests,
  output logic [31:0] dropped_requests
);

  localparam logic [15:0] REGISTER_PORT = 16'd5555;
  localparam logic [15:0] MAGIC         = 16'h4D50;
  localparam logic [8:0]  DATA_START    = 9'd54;

  // ==========================================================================
  // States
  // ==========================================================================
  typedef enum logic [4:0] {
    IDLE, PARSE, VERIFY, DECIDE, WRITE_PASS, MAP_CHECK, READ_ISSUE, READ_WAIT, READ_EMIT,
    HEADER_SUM, HEADER_FOLD, HEADER_FINAL, HEADER_BUILD, HEADER_EMIT, COMMIT, RELEASE
  } state_t;

  state_t      state;
  logic [8:0]  fetch;
  logic [8:0]  position;
  logic        position_valid;

  // ==========================================================================
  // Parse: header fields and both checksums in one pass
  // ==========================================================================
  logic [47:0] destination_mac;
  logic [47:0] peer_mac;
  logic [15:0] ether_type;
  logic [7:0]  ip_version;
  logic [15:0] ip_total;
  logic [7:0]  ip_protocol;
  logic [31:0] peer_ip;
  logic [31:0] target_ip;
  logic [15:0] peer_port;
  logic [15:0] local_port;
  logic [15:0] udp_length;
  logic [15:0] udp_checksum_field;
  logic [15:0] arp_operation;
  logic [15:0] magic;
  logic [7:0]  operation;
  logic [7:0]  word_count;
  logic [31:0] tag;
  logic [31:0] first_address;
  logic [7:0]  high_byte;
  logic [23:0] ip_sum;
  logic [23:0] udp_sum;
  logic [8:0]  udp_end;

  assign udp_end = 9'(14 + ip_total);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      ip_sum  <= '0;
      udp_sum <= '0;
    end

    if (position_valid) begin
      case (position)
        9'd0, 9'd1, 9'd2, 9'd3, 9'd4, 9'd5:
          destination_mac <= {destination_mac[39:0], read_data};
        9'd6, 9'd7, 9'd8, 9'd9, 9'd10, 9'd11:
          peer_mac <= {peer_mac[39:0], read_data};
        9'd12, 9'd13: ether_type  <= {ether_type[7:0], read_data};
        9'd14:        ip_version  <= read_data;
        9'd16, 9'd17: ip_total    <= {ip_total[7:0], read_data};
        9'd20, 9'd21: arp_operation <= {arp_operation[7:0], read_data};
        9'd23:        ip_protocol <= read_data;
        9'd36, 9'd37: local_port  <= {local_port[7:0], read_data};
        9'd38, 9'd39: udp_length  <= {udp_length[7:0], read_data};
        9'd40, 9'd41: udp_checksum_field <= {udp_checksum_field[7:0], read_data};
        9'd42, 9'd43: magic       <= {magic[7:0], read_data};
        9'd44:        operation   <= read_data;
        9'd45:        word_count  <= read_data;
        9'd46, 9'd47, 9'd48, 9'd49: tag           <= {tag[23:0], read_data};
        9'd50, 9'd51, 9'd52, 9'd53: first_address <= {first_address[23:0], read_data};
        default: ;
      endcase

      // ARP and IPv4 place the addresses differently
      if ((position >= 9'd26 && position <= 9'd29 && ether_type == 16'h0800) ||
          (position >= 9'd28 && position <= 9'd31 && ether_type == 16'h0806))
        peer_ip <= {peer_ip[23:0], read_data};
      if ((position >= 9'd30 && position <= 9'd33 && ether_type == 16'h0800) ||
          (position >= 9'd38 && position <= 9'd41 && ether_type == 16'h0806))
        target_ip <= {target_ip[23:0], read_data};
      if (position == 9'd34 || position == 9'd35)
        peer_port <= {peer_port[7:0], read_data};

      // one's-complement sums, high byte on even positions
      if (!position[0]) high_byte <= read_data;
      if (position[0] && position >= 9'd15 && position <= 9'd33)
        ip_sum <= ip_sum + {8'd0, high_byte, read_data};
      if (position[0] && position >= 9'd27 && position <= 9'd33)
        udp_sum <= udp_sum + {8'd0, high_byte, read_data};
      if (position >= 9'd34 && position < udp_end) begin
        if (position[0])                   udp_sum <= udp_sum + {8'd0, high_byte, read_data};
        else if (position == udp_end - 1)  udp_sum <= udp_sum + {8'd0, read_data, 8'd0};
      end
    end
  end

  function automatic logic [15:0] fold(input logic [23:0] sum);
    logic [16:0] partial;
    partial = {1'b0, sum[15:0]} + {9'd0, sum[23:16]};
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  // ==========================================================================
  // Request classification
  // ==========================================================================
  logic is_arp;
  logic is_udp_for_us;
  logic checks_good;
  logic request_good;
  logic count_good;
  logic length_good;
  logic answer;
  logic [6:0] read_words;

  assign is_arp = ether_type == 16'h0806 && arp_operation == 16'd1 && target_ip == own_ip;
  assign is_udp_for_us = ether_type == 16'h0800 && ip_version == 8'h45 && ip_protocol == 8'd17 &&
                         destination_mac == own_mac && target_ip == own_ip &&
                         local_port == REGISTER_PORT;
  // Both sums are folded in VERIFY, a cycle ahead of DECIDE, to keep the
  // adders off the decision path.
  logic ip_sum_good;
  logic udp_sum_good;
  logic lengths_good;

  always_ff @(posedge clk) begin
    ip_sum_good  <= fold(ip_sum) == 16'hFFFF;
    udp_sum_good <= fold(udp_sum + {8'd0, 16'd17} + {8'd0, udp_length}) == 16'hFFFF;
    lengths_good <= ip_total == udp_length + 16'd20 && {7'd0, frame_length} >= 16'd14 + ip_total &&
                    udp_length >= 16'd20;
  end

  assign checks_good = ip_sum_good && udp_sum_good && lengths_good && udp_checksum_field != 16'h0000;
  assign request_good = magic == MAGIC && (operation == 8'd1 || operation == 8'd2);
  assign count_good   = word_count != 0 && word_count <= 8'd64;
  assign length_good  = udp_length == 16'd20 + (operation == 8'd2 ? {6'd0, word_count, 2'b00} : 16'd0);
  assign answer       = is_arp || (is_udp_for_us && checks_good &&
                                   (!request_good || (count_good && length_good)));
  assign read_words   = (request_good && operation == 8'd1) ? word_count[6:0] : 7'd0;

  // ==========================================================================
  // Reply layout: data first, then the header with both checksums
  // ==========================================================================
  logic [15:0] reply_udp_length;
  logic [15:0] reply_ip_total;
  logic [7:0]  status;
  logic        unmapped;
  logic [23:0] reply_ip_sum;
  logic [23:0] reply_udp_sum;
  logic [15:0] ip_checksum;
  logic [15:0] udp_checksum;
  logic [15:0] udp_folded;
  logic [4:0]  sum_step;
  logic [15:0] ip_term;
  logic [15:0] udp_term;
  logic [31:0] read_word;
  logic [8:0]  header_length;

  // Registered every cycle: their inputs settle long before the header sum
  // and header steps read them.
  always_ff @(posedge clk) begin
    reply_udp_length <= 16'd20 + {7'd0, read_words, 2'b00};
    reply_ip_total   <= 16'd40 + {7'd0, read_words, 2'b00};
    status           <= !request_good ? 8'd1 : (unmapped ? 8'd2 : 8'd0);
  end

  assign header_length    = is_arp ? 9'd42 : DATA_START;

  always_comb begin
    case (sum_step)
      5'd0:    ip_term = 16'h4500;
      5'd1:    ip_term = reply_ip_total;
      5'd2:    ip_term = 16'h4000;
      5'd3:    ip_term = 16'h4011;
      5'd4:    ip_term = own_ip[31:16];
      5'd5:    ip_term = own_ip[15:0];
      5'd6:    ip_term = peer_ip[31:16];
      5'd7:    ip_term = peer_ip[15:0];
      default: ip_term = 16'h0000;
    endcase

    // pseudo-header, UDP header and the 12-byte reply header
    case (sum_step)
      5'd0:    udp_term = own_ip[31:16];
      5'd1:    udp_term = own_ip[15:0];
      5'd2:    udp_term = peer_ip[31:16];
      5'd3:    udp_term = peer_ip[15:0];
      5'd4:    udp_term = 16'd17;
      5'd5:    udp_term = reply_udp_length;
      5'd6:    udp_term = REGISTER_PORT;
      5'd7:    udp_term = peer_port;
      5'd8:    udp_term = reply_udp_length;
      5'd9:    udp_term = MAGIC;
      5'd10:   udp_term = {operation | 8'h80, status};
      5'd11:   udp_term = tag[31:16];
      5'd12:   udp_term = tag[15:0];
      5'd13:   udp_term = first_address[31:16];
      5'd14:   udp_term = first_address[15:0];
      default: udp_term = 16'h0000;
    endcase
  end

  // Called only with constant positions, so no index arithmetic is built.
  function automatic logic [7:0] mac_byte(input logic [47:0] mac, input int offset);
    return mac[8*(5 - offset) +: 8];
  endfunction

  function automatic logic [7:0] udp_header_byte(input logic [8:0] index);
    case (index)
      9'd0, 9'd1, 9'd2, 9'd3, 9'd4, 9'd5:   return mac_byte(peer_mac, int'(index));
      9'd6, 9'd7, 9'd8, 9'd9, 9'd10, 9'd11: return mac_byte(own_mac, int'(index) - 6);
      9'd12: return 8'h08;
      9'd14: return 8'h45;
      9'd16: return reply_ip_total[15:8];
      9'd17: return reply_ip_total[7:0];
      9'd20: return 8'h40;
      9'd22: return 8'd64;
      9'd23: return 8'd17;
      9'd24: return ip_checksum[15:8];
      9'd25: return ip_checksum[7:0];
      9'd26: return own_ip[31:24];
      9'd27: return own_ip[23:16];
      9'd28: return own_ip[15:8];
      9'd29: return own_ip[7:0];
      9'd30: return peer_ip[31:24];
      9'd31: return peer_ip[23:16];
      9'd32: return peer_ip[15:8];
      9'd33: return peer_ip[7:0];
      9'd34: return REGISTER_PORT[15:8];
      9'd35: return REGISTER_PORT[7:0];
      9'd36: return peer_port[15:8];
      9'd37: return peer_port[7:0];
      9'd38: return reply_udp_length[15:8];
      9'd39: return reply_udp_length[7:0];
      9'd40: return udp_checksum[15:8];
      9'd41: return udp_checksum[7:0];
      9'd42: return MAGIC[15:8];
      9'd43: return MAGIC[7:0];
      9'd44: return operation | 8'h80;
      9'd45: return status;
      9'd46: return tag[31:24];
      9'd47: return tag[23:16];
      9'd48: return tag[15:8];
      9'd49: return tag[7:0];
      9'd50: return first_address[31:24];
      9'd51: return first_address[23:16];
      9'd52: return first_address[15:8];
      9'd53: return first_address[7:0];
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] arp_byte(input logic [8:0] index);
    case (index)
      9'd0, 9'd1, 9'd2, 9'd3, 9'd4, 9'd5,
      9'd32, 9'd33, 9'd34, 9'd35, 9'd36, 9'd37: return mac_byte(peer_mac, int'(index) - (index >= 9'd32 ? 32 : 0));
      9'd6, 9'd7, 9'd8, 9'd9, 9'd10, 9'd11,
      9'd22, 9'd23, 9'd24, 9'd25, 9'd26, 9'd27: return mac_byte(own_mac, int'(index) - (index >= 9'd22 ? 22 : 6));
      9'd12: return 8'h08;
      9'd13: return 8'h06;
      9'd15: return 8'h01;
      9'd16: return 8'h08;
      9'd18: return 8'h06;
      9'd19: return 8'h04;
      9'd21: return 8'h02;
      9'd28: return own_ip[31:24];
      9'd29: return own_ip[23:16];
      9'd30: return own_ip[15:8];
      9'd31: return own_ip[7:0];
      9'd38: return peer_ip[31:24];
      9'd39: return peer_ip[23:16];
      9'd40: return peer_ip[15:8];
      9'd41: return peer_ip[7:0];
      default: return 8'h00;
    endcase
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [6:0] word_number;
  logic [1:0] byte_number;
  logic [2:0] wait_count;
  logic [8:0] last_fetch;
  logic [8:0] emit_index;
  logic [7:0] header [54];
  logic       word_mapped;

  // Every header byte is formed at its constant position in one step, so
  // the emit step is a plain 54-way multiplexer.
  always_ff @(posedge clk)
    if (state == HEADER_BUILD)
      for (int place = 0; place < 54; place++)
        header[place] <= is_arp ? arp_byte(9'(place)) : udp_header_byte(9'(place));

  assign read_index    = fetch;
  // The mapping probe is registered here and in the register bank, so its
  // answer lags word_number by two cycles and every user waits for it.
  logic [15:0] word_address;
  logic [1:0]  probe_pipe;

  assign word_address = first_address[15:0] + {9'd0, word_number};

  always_ff @(posedge clk)
    probe_address <= first_address + {25'd0, word_number};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= IDLE;
      fetch            <= '0;
      position         <= '0;
      position_valid   <= 1'b0;
      last_fetch       <= '0;
      word_number      <= '0;
      byte_number      <= '0;
      wait_count       <= '0;
      bus_write        <= 1'b0;
      bus_read         <= 1'b0;
      bus_address      <= '0;
      bus_write_data   <= '0;
      frame_release    <= 1'b0;
      reply_write      <= 1'b0;
      reply_index      <= '0;
      reply_data       <= '0;
      reply_commit     <= 1'b0;
      reply_length     <= '0;
      emit_index       <= '0;
      word_mapped      <= 1'b0;
      probe_pipe       <= '0;
      ip_checksum      <= '0;
      udp_checksum     <= '0;
      udp_folded       <= '0;
      sum_step         <= '0;
      reply_ip_sum     <= '0;
      reply_udp_sum    <= '0;
      read_word        <= '0;
      unmapped         <= 1'b0;
      requests         <= '0;
      dropped_requests <= '0;
    end else begin
      bus_write     <= 1'b0;
      bus_read      <= 1'b0;
      frame_release <= 1'b0;
      reply_write   <= 1'b0;
      reply_commit  <= 1'b0;

      position       <= fetch;
      position_valid <= (state == PARSE || state == WRITE_PASS) && fetch < last_fetch;

      case (state)
        IDLE: begin
          fetch       <= '0;
          last_fetch  <= frame_length;
          word_number <= '0;
          unmapped    <= 1'b0;
          if (frame_ready && !frame_release) state <= PARSE;
        end

        PARSE: begin
          if (fetch < last_fetch) fetch <= fetch + 9'd1;
          else if (!position_valid) state <= VERIFY;
        end

        VERIFY: state <= DECIDE;

        DECIDE: begin
          sum_step      <= '0;
          reply_ip_sum  <= '0;
          reply_udp_sum <= '0;
          word_number   <= '0;
          byte_number   <= '0;
          if (!answer) begin
            state <= RELEASE;
          end else if (!reply_slot_free) begin
            dropped_requests <= dropped_requests + 32'd1;
            state            <= RELEASE;
          end else begin
            if (!is_arp) requests <= requests + 32'd1;
            if (is_arp || !request_good) begin
              state <= HEADER_SUM;
            end else if (operation == 8'd2) begin
              fetch      <= DATA_START;
              last_fetch <= DATA_START + {word_count[6:0], 2'b00};
              state      <= WRITE_PASS;
            end else begin
              state <= MAP_CHECK;
            end
          end
        end

        // writes after every check has passed, from a second pass over the data
        WRITE_PASS: begin
          if (fetch < last_fetch) fetch <= fetch + 9'd1;
          if (position_valid) begin
            bus_write_data <= {bus_write_data[23:0], read_data};
            if (position[1:0] == 2'd1) begin
              bus_write   <= probe_mapped;
              bus_address <= word_address;
              if (!probe_mapped) unmapped <= 1'b1;
              word_number <= word_number + 7'd1;
            end
          end else if (fetch == last_fetch) begin
            state <= HEADER_SUM;
          end
        end

        MAP_CHECK: begin
          probe_pipe <= {probe_pipe[0], 1'b1};
          if (probe_pipe[1] && !probe_mapped) unmapped <= 1'b1;
          if (word_number == read_words + 7'd1) begin
            word_number <= '0;
            probe_pipe  <= '0;
            state       <= READ_ISSUE;
          end else begin
            word_number <= word_number + 7'd1;
          end
        end

        READ_ISSUE: begin
          bus_read    <= 1'b1;
          bus_address <= word_address;
          wait_count  <= 3'd4;
          state       <= READ_WAIT;
        end

        READ_WAIT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd2) word_mapped <= probe_mapped;
          if (wait_count == 3'd1) begin
            read_word   <= word_mapped ? bus_read_data : 32'd0;
            byte_number <= '0;
            state       <= READ_EMIT;
          end
        end

        READ_EMIT: begin
          reply_write <= 1'b1;
          reply_index <= DATA_START + {word_number, byte_number};
          reply_data  <= read_word[8*(3 - 32'(byte_number)) +: 8];
          byte_number <= byte_number + 2'd1;
          if (byte_number[0]) reply_udp_sum <= reply_udp_sum + {8'd0, read_word[16*(1 - byte_number[1]) +: 16]};
          if (byte_number == 2'd3) begin
            word_number <= word_number + 7'd1;
            state       <= (word_number == read_words - 7'd1) ? HEADER_SUM : READ_ISSUE;
          end
        end

        HEADER_SUM: begin
          reply_ip_sum  <= reply_ip_sum + {8'd0, ip_term};
          reply_udp_sum <= reply_udp_sum + {8'd0, udp_term};
          sum_step      <= sum_step + 5'd1;
          if (sum_step == 5'd15) state <= HEADER_FOLD;
        end

        HEADER_FOLD: begin
          ip_checksum <= ~fold(reply_ip_sum);
          udp_folded  <= fold(reply_udp_sum);
          state       <= HEADER_FINAL;
        end

        // a UDP checksum that computes to zero is sent as all ones
        HEADER_FINAL: begin
          udp_checksum <= (udp_folded == 16'hFFFF) ? 16'hFFFF : ~udp_folded;
          emit_index   <= '0;
          state        <= HEADER_BUILD;
        end

        HEADER_BUILD: state <= HEADER_EMIT;

        HEADER_EMIT: begin
          reply_write <= 1'b1;
          reply_index <= emit_index;
          reply_data  <= header[emit_index[5:0]];
          emit_index  <= emit_index + 9'd1;
          if (emit_index == header_length - 9'd1) state <= COMMIT;
        end

        COMMIT: begin
          reply_commit <= 1'b1;
          reply_length <= is_arp ? 9'd42 : DATA_START + {read_words, 2'b00};
          state        <= RELEASE;
        end

        default: begin
          frame_release <= 1'b1;
          state         <= IDLE;
        end
      endcase
    end

endmodule
