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
  input  logic        probe_mapped,      // two cycles after probe_word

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
    IDLE, PARSE, VERIFY, FOLD, CLASSIFY, DECIDE, WRITE_PASS, READ_PRIME, READ_ISSUE,
    READ_WAIT, READ_EMIT, HEADER_SUM, HEADER_FOLD, HEADER_FINAL, HEADER_PRIME, HEADER_EMIT, COMMIT,
    RELEASE
  } state_t;

  state_t      state;
  logic [8:0]  fetch;
  logic [8:0]  last_fetch;
  logic [8:0]  position;
  logic        position_valid;

  // ==========================================================================
  // Byte stage: buffer byte and its field strobes, one cycle after position
  // ==========================================================================
  // The buffer output goes straight into a register, and the field strobes
  // are decoded from the position a cycle earlier, so neither the RAM access
  // time nor the position compares reach the field and checksum logic.
  logic [7:0]  byte_data;
  logic        byte_valid;
  logic        byte_even;
  logic        byte_word_end;
  logic [8:0]  udp_end;
  logic [8:0]  udp_last;

  logic take_destination_mac, take_ether_type, take_ip_version;
  logic take_ip_total, take_arp_operation, take_ip_protocol, take_peer_ip;
  logic take_target_ip, take_peer_port, take_local_port, take_udp_length;
  logic take_udp_checksum, take_magic, take_operation, take_word_count;
  logic take_tag, take_first_address;
  logic add_ip_word, add_udp_word, add_udp_tail;

  logic [15:0] ether_type;
  logic [15:0] ip_total;

  always_ff @(posedge clk) begin
    byte_data     <= read_data;
    byte_even     <= !position[0];
    byte_word_end <= position[1:0] == 2'd1;
    udp_end       <= 9'(14 + ip_total);
    udp_last      <= 9'(13 + ip_total);

    take_destination_mac <= position <= 9'd5;
    take_ether_type      <= position == 9'd12 || position == 9'd13;
    take_ip_version      <= position == 9'd14;
    take_ip_total        <= position == 9'd16 || position == 9'd17;
    take_arp_operation   <= position == 9'd20 || position == 9'd21;
    take_ip_protocol     <= position == 9'd23;
    take_local_port      <= position == 9'd36 || position == 9'd37;
    take_udp_length      <= position == 9'd38 || position == 9'd39;
    take_udp_checksum    <= position == 9'd40 || position == 9'd41;
    take_magic           <= position == 9'd42 || position == 9'd43;
    take_operation       <= position == 9'd44;
    take_word_count      <= position == 9'd45;
    take_tag             <= position >= 9'd46 && position <= 9'd49;
    take_first_address   <= position >= 9'd50 && position <= 9'd53;
    take_peer_port       <= position == 9'd34 || position == 9'd35;

    // ARP and IPv4 place the addresses differently
    take_peer_ip   <= (position >= 9'd26 && position <= 9'd29 && ether_type == 16'h0800) ||
                      (position >= 9'd28 && position <= 9'd31 && ether_type == 16'h0806);
    take_target_ip <= (position >= 9'd30 && position <= 9'd33 && ether_type == 16'h0800) ||
                      (position >= 9'd38 && position <= 9'd41 && ether_type == 16'h0806);

    // one's-complement words, high byte on even positions
    add_ip_word  <= position[0] && position >= 9'd15 && position <= 9'd33;
    add_udp_word <= position[0] && position >= 9'd27 && position < udp_end;
    add_udp_tail <= !position[0] && position >= 9'd34 && position == udp_last;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) byte_valid <= 1'b0;
    else     byte_valid <= position_valid;

  // ==========================================================================
  // Header fields and both request checksums
  // ==========================================================================
  logic [47:0] destination_mac;
  logic [7:0]  ip_version;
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

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      ip_sum  <= '0;
      udp_sum <= '0;
    end

    if (byte_valid) begin
      if (take_destination_mac) destination_mac    <= {destination_mac[39:0], byte_data};
      if (take_ether_type)      ether_type         <= {ether_type[7:0], byte_data};
      if (take_ip_version)      ip_version         <= byte_data;
      if (take_ip_total)        ip_total           <= {ip_total[7:0], byte_data};
      if (take_arp_operation)   arp_operation      <= {arp_operation[7:0], byte_data};
      if (take_ip_protocol)     ip_protocol        <= byte_data;
      if (take_peer_ip)         peer_ip            <= {peer_ip[23:0], byte_data};
      if (take_target_ip)       target_ip          <= {target_ip[23:0], byte_data};
      if (take_peer_port)       peer_port          <= {peer_port[7:0], byte_data};
      if (take_local_port)      local_port         <= {local_port[7:0], byte_data};
      if (take_udp_length)      udp_length         <= {udp_length[7:0], byte_data};
      if (take_udp_checksum)    udp_checksum_field <= {udp_checksum_field[7:0], byte_data};
      if (take_magic)           magic              <= {magic[7:0], byte_data};
      if (take_operation)       operation          <= byte_data;
      if (take_word_count)      word_count         <= byte_data;
      if (take_tag)             tag                <= {tag[23:0], byte_data};
      if (take_first_address)   first_address      <= {first_address[23:0], byte_data};

      if (byte_even)    high_byte <= byte_data;
      if (add_ip_word)  ip_sum    <= ip_sum + {8'd0, high_byte, byte_data};
      if (add_udp_word) udp_sum   <= udp_sum + {8'd0, high_byte, byte_data};
      if (add_udp_tail) udp_sum   <= udp_sum + {8'd0, byte_data, 8'd0};
    end
  end

  // ==========================================================================
  // Request checks, one register stage per step
  // ==========================================================================
  // The parsed fields hold still from the end of PARSE, and VERIFY, FOLD and
  // CLASSIFY give each stage below its own cycle before DECIDE reads it.

  // A 24-bit one's-complement sum folds to 0xFFFF exactly when its two
  // halves add to 0xFFFF, or to 0xFFFE with a carry out.
  function automatic logic folds_to_ones(input logic [16:0] halves);
    return halves[16] ? halves[15:0] == 16'hFFFE : halves[15:0] == 16'hFFFF;
  endfunction

  function automatic logic [16:0] add_halves(input logic [23:0] sum);
    return {1'b0, sum[15:0]} + {9'd0, sum[23:16]};
  endfunction

  function automatic logic [15:0] fold(input logic [23:0] sum);
    logic [16:0] partial;
    partial = add_halves(sum);
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  // verify stage
  logic [15:0] udp_base;
  logic [23:0] udp_total;
  logic [16:0] ip_halves;
  logic [15:0] ip_expected;
  logic [15:0] frame_needed;
  logic        arp_ipv4;
  logic [15:0] write_length;
  logic        udp_checksum_present;

  always_ff @(posedge clk) begin
    udp_base             <= udp_length + 16'd17;
    udp_total            <= udp_sum + {8'd0, udp_base};
    ip_halves            <= add_halves(ip_sum);
    ip_expected          <= udp_length + 16'd20;
    frame_needed         <= ip_total + 16'd14;
    arp_ipv4             <= ip_total == 16'h0800;
    write_length         <= 16'd20 + {6'd0, word_count, 2'b00};
    udp_checksum_present <= udp_checksum_field != 16'h0000;
  end

  // fold stage
  logic [16:0] udp_halves;
  logic        ip_sum_good;
  logic        lengths_good;
  logic        is_arp_frame;
  logic        is_udp_for_us;
  logic        magic_good;
  logic        is_read;
  logic        is_write;
  logic        count_good;
  logic        read_length_good;
  logic        write_length_good;

  always_ff @(posedge clk) begin
    udp_halves        <= add_halves(udp_total);
    ip_sum_good       <= folds_to_ones(ip_halves);
    lengths_good      <= ip_total == ip_expected && {7'd0, frame_length} >= frame_needed &&
                         udp_length >= 16'd20;
    is_arp_frame      <= ether_type == 16'h0806 && arp_ipv4 && arp_operation == 16'd1 &&
                         target_ip == own_ip;
    is_udp_for_us     <= ether_type == 16'h0800 && ip_version == 8'h45 && ip_protocol == 8'd17 &&
                         destination_mac == own_mac && target_ip == own_ip &&
                         local_port == REGISTER_PORT;
    magic_good        <= magic == MAGIC;
    is_read           <= operation == 8'd1;
    is_write          <= operation == 8'd2;
    count_good        <= word_count != 0 && word_count <= 8'd64;
    read_length_good  <= udp_length == 16'd20;
    write_length_good <= udp_length == write_length;
  end

  // classify stage
  logic       is_arp;
  logic       request_good;
  logic       write_request;
  logic       answer;
  logic [6:0] read_words;
  logic [6:0] last_word;
  logic [8:0] write_end;

  always_ff @(posedge clk) begin
    is_arp        <= is_arp_frame;
    request_good  <= magic_good && (is_read || is_write);
    write_request <= magic_good && is_write;
    answer        <= is_arp_frame ||
                     (is_udp_for_us && ip_sum_good && folds_to_ones(udp_halves) && lengths_good &&
                      udp_checksum_present &&
                      (!(magic_good && (is_read || is_write)) ||
                       (count_good && (is_write ? write_length_good : read_length_good))));
    read_words    <= (magic_good && is_read) ? word_count[6:0] : 7'd0;
    last_word     <= (magic_good && is_read) ? word_count[6:0] - 7'd1 : 7'd0;
    write_end     <= DATA_START + {word_count[6:0], 2'b00};
  end

  // ==========================================================================
  // Reply layout: data first, then the header with both checksums
  // ==========================================================================
  logic [15:0] reply_udp_length;
  logic [15:0] reply_ip_total;
  logic [8:0]  reply_frame_length;
  logic [5:0]  header_last;
  logic [7:0]  status;
  logic        unmapped;
  logic [23:0] reply_ip_sum;
  logic [23:0] reply_udp_sum;
  logic [15:0] ip_checksum;
  logic [15:0] udp_checksum;
  logic [15:0] udp_folded;
  logic [4:0]  sum_step;
  logic [15:0] address_term;
  logic [15:0] ip_term;
  logic [15:0] udp_term;
  logic [31:0] read_word;
  logic [1:0]  byte_number;

  // Registered every cycle: their inputs settle long before the header sum
  // and header steps read them.
  always_ff @(posedge clk) begin
    reply_udp_length   <= 16'd20 + {7'd0, read_words, 2'b00};
    reply_ip_total     <= 16'd40 + {7'd0, read_words, 2'b00};
    reply_frame_length <= is_arp ? 9'd42 : DATA_START + {read_words, 2'b00};
    header_last        <= is_arp ? 6'd41 : 6'd53;
    status             <= !request_good ? 8'd1 : (unmapped ? 8'd2 : 8'd0);
  end

  // Both sums take the four address words in steps 4 to 7, so the two
  // checksums share one multiplexer for them.
  always_comb begin
    case (sum_step[1:0])
      2'd0:    address_term = own_ip[31:16];
      2'd1:    address_term = own_ip[15:0];
      2'd2:    address_term = peer_ip[31:16];
      default: address_term = peer_ip[15:0];
    endcase

    case (sum_step)
      5'd0:    ip_term = 16'h4500;
      5'd1:    ip_term = reply_ip_total;
      5'd2:    ip_term = 16'h4000;
      5'd3:    ip_term = 16'h4011;
      5'd4, 5'd5, 5'd6, 5'd7:
               ip_term = address_term;
      default: ip_term = 16'h0000;
    endcase

    // pseudo-header, UDP header and the 12-byte reply header
    case (sum_step)
      5'd0:    udp_term = 16'd17;
      5'd1:    udp_term = reply_udp_length;
      5'd2:    udp_term = REGISTER_PORT;
      5'd3:    udp_term = peer_port;
      5'd4, 5'd5, 5'd6, 5'd7:
               udp_term = address_term;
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

  // Each term is registered before it is added, so the adders see only
  // registers and the accumulators need no operand multiplexer.
  logic [15:0] ip_addend;
  logic [15:0] udp_addend;

  always_ff @(posedge clk) begin
    ip_addend  <= (state == HEADER_SUM) ? ip_term : 16'd0;
    udp_addend <= (state == HEADER_SUM) ? udp_term :
                  (state == READ_EMIT && !byte_number[0]) ? read_word[31:16] : 16'd0;

    if (state == DECIDE) begin
      reply_ip_sum  <= '0;
      reply_udp_sum <= '0;
    end else begin
      reply_ip_sum  <= reply_ip_sum + {8'd0, ip_addend};
      reply_udp_sum <= reply_udp_sum + {8'd0, udp_addend};
    end
  end

  // Every header byte comes from a byte map on its index. A byte that the
  // request already carries (peer MAC, IPv4 address and port, tag, first
  // address) is read back from the receive buffer, which holds the request
  // until RELEASE, so only the computed bytes need a multiplexer.
  typedef enum logic [3:0] {
    FROM_REQUEST, FROM_CONSTANT, FROM_OWN_MAC, FROM_OWN_IP, FROM_IP_TOTAL, FROM_IP_CHECKSUM,
    FROM_UDP_LENGTH, FROM_UDP_CHECKSUM, FROM_OPERATION, FROM_STATUS
  } header_source_t;

  typedef struct packed {
    header_source_t source;
    logic [7:0]     value;      // request position, constant or byte number
  } header_map_t;

  function automatic header_map_t udp_header_map(input logic [5:0] index);
    case (index)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:
                        return '{FROM_REQUEST, 8'(index + 6'd6)};
      6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:
                        return '{FROM_OWN_MAC, 8'(index - 6'd6)};
      6'd12:            return '{FROM_CONSTANT, 8'h08};
      6'd14:            return '{FROM_CONSTANT, 8'h45};
      6'd16, 6'd17:     return '{FROM_IP_TOTAL, {7'd0, index[0]}};
      6'd20:            return '{FROM_CONSTANT, 8'h40};
      6'd22:            return '{FROM_CONSTANT, 8'd64};
      6'd23:            return '{FROM_CONSTANT, 8'd17};
      6'd24, 6'd25:     return '{FROM_IP_CHECKSUM, {7'd0, index[0]}};
      6'd26, 6'd27, 6'd28, 6'd29:
                        return '{FROM_OWN_IP, 8'(index - 6'd26)};
      6'd30, 6'd31, 6'd32, 6'd33:
                        return '{FROM_REQUEST, 8'(index - 6'd4)};
      6'd34:            return '{FROM_CONSTANT, REGISTER_PORT[15:8]};
      6'd35:            return '{FROM_CONSTANT, REGISTER_PORT[7:0]};
      6'd36, 6'd37:     return '{FROM_REQUEST, 8'(index - 6'd2)};
      6'd38, 6'd39:     return '{FROM_UDP_LENGTH, {7'd0, index[0]}};
      6'd40, 6'd41:     return '{FROM_UDP_CHECKSUM, {7'd0, index[0]}};
      6'd42:            return '{FROM_CONSTANT, MAGIC[15:8]};
      6'd43:            return '{FROM_CONSTANT, MAGIC[7:0]};
      6'd44:            return '{FROM_OPERATION, 8'd0};
      6'd45:            return '{FROM_STATUS, 8'd0};
      6'd46, 6'd47, 6'd48, 6'd49, 6'd50, 6'd51, 6'd52, 6'd53:
                        return '{FROM_REQUEST, {2'd0, index}};
      default:          return '{FROM_CONSTANT, 8'h00};
    endcase
  endfunction

  function automatic header_map_t arp_header_map(input logic [5:0] index);
    case (index)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:
                        return '{FROM_REQUEST, 8'(index + 6'd6)};
      6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:
                        return '{FROM_OWN_MAC, 8'(index - 6'd6)};
      6'd12, 6'd16:     return '{FROM_CONSTANT, 8'h08};
      6'd13, 6'd18:     return '{FROM_CONSTANT, 8'h06};
      6'd15:            return '{FROM_CONSTANT, 8'h01};
      6'd19:            return '{FROM_CONSTANT, 8'h04};
      6'd21:            return '{FROM_CONSTANT, 8'h02};
      6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27:
                        return '{FROM_OWN_MAC, 8'(index - 6'd22)};
      6'd28, 6'd29, 6'd30, 6'd31:
                        return '{FROM_OWN_IP, 8'(index - 6'd28)};
      6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37:
                        return '{FROM_REQUEST, 8'(index - 6'd26)};
      6'd38, 6'd39, 6'd40, 6'd41:
                        return '{FROM_REQUEST, 8'(index - 6'd10)};
      default:          return '{FROM_CONSTANT, 8'h00};
    endcase
  endfunction

  // Three stages: map, buffer read, byte select.
  logic [5:0]  emit_index;
  header_map_t map_entry;
  logic [5:0]  map_index;
  header_map_t select_entry;
  logic [5:0]  select_index;
  logic [7:0]  header_byte;
  logic [5:0]  header_index;
  logic [7:0]  computed_byte;

  always_ff @(posedge clk) begin
    map_entry    <= is_arp ? arp_header_map(emit_index) : udp_header_map(emit_index);
    map_index    <= emit_index;
    select_entry <= map_entry;
    select_index <= map_index;
    header_byte  <= select_entry.source == FROM_REQUEST ? read_data : computed_byte;
    header_index <= select_index;
  end

  always_comb
    case (select_entry.source)
      FROM_OWN_MAC:      computed_byte = own_mac[8*(5 - 32'(select_entry.value[2:0])) +: 8];
      FROM_OWN_IP:       computed_byte = own_ip[8*(3 - 32'(select_entry.value[1:0])) +: 8];
      FROM_IP_TOTAL:     computed_byte = select_entry.value[0] ? reply_ip_total[7:0] : reply_ip_total[15:8];
      FROM_IP_CHECKSUM:  computed_byte = select_entry.value[0] ? ip_checksum[7:0] : ip_checksum[15:8];
      FROM_UDP_LENGTH:   computed_byte = select_entry.value[0] ? reply_udp_length[7:0] : reply_udp_length[15:8];
      FROM_UDP_CHECKSUM: computed_byte = select_entry.value[0] ? udp_checksum[7:0] : udp_checksum[15:8];
      FROM_OPERATION:    computed_byte = operation | 8'h80;
      FROM_STATUS:       computed_byte = status;
      default:           computed_byte = select_entry.value;
    endcase

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [6:0]  word_number;
  logic [6:0]  probe_word;
  logic [2:0]  wait_count;
  logic        word_mapped;
  logic [15:0] word_address;

  logic header_phase;

  assign read_index   = header_phase ? {1'b0, map_entry.value} : fetch;
  assign word_address = first_address[15:0] + {9'd0, word_number};

  // The probe is registered here and in the register bank, so its answer
  // lags probe_word by two cycles. probe_word runs one word ahead of the
  // read in progress, so the answer for the next word is ready at its issue.
  always_ff @(posedge clk)
    probe_address <= first_address + {25'd0, probe_word};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= IDLE;
      fetch            <= '0;
      position         <= '0;
      position_valid   <= 1'b0;
      last_fetch       <= '0;
      word_number      <= '0;
      probe_word       <= '0;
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
      header_phase     <= 1'b0;
      word_mapped      <= 1'b0;
      ip_checksum      <= '0;
      udp_checksum     <= '0;
      udp_folded       <= '0;
      sum_step         <= '0;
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
          probe_word  <= '0;
          unmapped    <= 1'b0;
          if (frame_ready && !frame_release) state <= PARSE;
        end

        PARSE: begin
          if (fetch < last_fetch) fetch <= fetch + 9'd1;
          else if (!position_valid && !byte_valid) state <= VERIFY;
        end

        VERIFY:   state <= FOLD;
        FOLD:     state <= CLASSIFY;
        CLASSIFY: state <= DECIDE;

        DECIDE: begin
          sum_step      <= '0;
          word_number   <= '0;
          probe_word    <= '0;
          byte_number   <= '0;
          wait_count    <= 3'd1;
          if (!answer) begin
            state <= RELEASE;
          end else if (!reply_slot_free) begin
            dropped_requests <= dropped_requests + 32'd1;
            state            <= RELEASE;
          end else begin
            if (!is_arp) requests <= requests + 32'd1;
            if (is_arp || !request_good) begin
              state <= HEADER_SUM;
            end else if (write_request) begin
              fetch      <= DATA_START;
              last_fetch <= write_end;
              state      <= WRITE_PASS;
            end else begin
              state <= READ_PRIME;
            end
          end
        end

        // writes after every check has passed, from a second pass over the data
        WRITE_PASS: begin
          if (fetch < last_fetch) fetch <= fetch + 9'd1;
          if (byte_valid) begin
            bus_write_data <= {bus_write_data[23:0], byte_data};
            if (byte_word_end) begin
              bus_write   <= probe_mapped;
              bus_address <= word_address;
              if (!probe_mapped) unmapped <= 1'b1;
              word_number <= word_number + 7'd1;
              probe_word  <= probe_word + 7'd1;
            end
          end else if (fetch == last_fetch && !position_valid) begin
            state <= HEADER_SUM;
          end
        end

        // two cycles for the probe of word 0
        READ_PRIME: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) state <= READ_ISSUE;
        end

        // An unmapped word is not read, so it has no side effect in the bank.
        READ_ISSUE: begin
          bus_read    <= probe_mapped;
          bus_address <= word_address;
          word_mapped <= probe_mapped;
          if (!probe_mapped) unmapped <= 1'b1;
          probe_word  <= probe_word + 7'd1;
          wait_count  <= 3'd3;
          state       <= READ_WAIT;
        end

        READ_WAIT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            read_word   <= word_mapped ? bus_read_data : 32'd0;
            byte_number <= '0;
            state       <= READ_EMIT;
          end
        end

        READ_EMIT: begin
          reply_write <= 1'b1;
          reply_index <= DATA_START + {word_number, byte_number};
          reply_data  <= read_word[31:24];
          read_word   <= {read_word[23:0], 8'd0};
          byte_number <= byte_number + 2'd1;
          if (byte_number == 2'd3) begin
            word_number <= word_number + 7'd1;
            state       <= (word_number == last_word) ? HEADER_SUM : READ_ISSUE;
          end
        end

        // Each term is added a cycle after its step, and step 15 adds zero,
        // so both sums are complete when HEADER_FOLD reads them.
        HEADER_SUM: begin
          sum_step <= sum_step + 5'd1;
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
          header_phase <= 1'b1;
          state        <= HEADER_PRIME;
        end

        // three cycles to fill the byte map, buffer read and select stages
        HEADER_PRIME: begin
          emit_index <= emit_index + 6'd1;
          if (emit_index == 6'd2) state <= HEADER_EMIT;
        end

        HEADER_EMIT: begin
          reply_write <= 1'b1;
          reply_index <= {3'd0, header_index};
          reply_data  <= header_byte;
          emit_index  <= emit_index + 6'd1;
          if (header_index == header_last) state <= COMMIT;
        end

        COMMIT: begin
          header_phase <= 1'b0;
          reply_commit <= 1'b1;
          reply_length <= reply_frame_length;
          state        <= RELEASE;
        end

        default: begin
          frame_release <= 1'b1;
          state         <= IDLE;
        end
      endcase
    end

endmodule
