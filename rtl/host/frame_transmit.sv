// Transmit frame builder and RGMII transmit MAC

module frame_transmit #(
  parameter int FRAGMENT_WORDS = 364
) (
  input  logic        clock,
  input  logic        reset,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [15:0] command_port,

  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_taken,

  input  logic        response_valid,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic  [3:0] response_words,
  output logic  [3:0] response_word_index,
  input  logic [31:0] response_word,
  output logic        response_sent,

  input  logic        destination_valid,
  input  logic [47:0] destination_mac,
  input  logic [31:0] destination_ip,
  input  logic [15:0] destination_port,

  input  logic  [1:0] record_valid,
  input  logic [1:0][15:0] record_words,
  output logic [1:0][15:0] read_offset,
  input  logic [1:0][31:0] read_data,
  output logic  [1:0] release_record,
  input  logic [1:0][31:0] dropped,

  output logic  [7:0] tx_data,
  output logic  [1:0] tx_ctl,
  output logic [31:0] frames_sent
);

  import host_pkg::*;

  localparam int HEADER_BYTES = 42;
  localparam int STREAM_HEADER_WORDS = 3;

  typedef enum logic [3:0] {IDLE, LOAD, PREPARE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} state_t;
  typedef enum logic [1:0] {SOURCE_ARP, SOURCE_RESPONSE, SOURCE_STREAM} source_t;
  state_t  state;
  source_t source;
  logic    stream;

  // Frame fields latched at selection
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [15:0] target_port;
  logic [15:0] source_port;
  logic  [8:0] payload_words;
  logic [15:0] identification;
  logic [15:0] checksum;
  logic  [3:0] prepare_count;

  // Stream fragment state, one set per stream
  logic [1:0][7:0]  fragment_index;
  logic [1:0][15:0] fragment_base;
  logic [1:0][31:0] records_sent;
  logic             last_fragment;
  logic             closing, close_counts, close_ip, close_response;
  logic [1:0]       close_record, close_fragment;

  // Lengths follow the payload size one cycle later, before PREPARE needs them
  logic [15:0] udp_length, ip_length;

  always_ff @(posedge clock) begin
    udp_length <= 16'd8 + {5'd0, payload_words, 2'b00};
    ip_length <= 16'd28 + {5'd0, payload_words, 2'b00};
  end

  // Size each stream's next fragment ahead of the pick, two cycles behind its record
  logic [1:0][15:0] remaining;
  logic [1:0]       fits;
  logic [1:0]       sized_first, sized;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      remaining <= '0;
      fits <= '0;
      sized_first <= '0;
      sized <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        remaining[s] <= record_words[s] - fragment_base[s];
        fits[s] <= remaining[s] <= 16'(FRAGMENT_WORDS);
      end
      sized_first <= record_valid & ~release_record;
      sized <= sized_first & record_valid & ~release_record;
    end
  end

  // Pick the next frame: ARP, then a response, then results, then patches.
  // The choice is registered a cycle early, which is safe because every
  // source clears its request within the gap after its frame.
  logic pick_arp, pick_response, pick_stream, pick_index;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pick_arp <= 1'b0;
      pick_response <= 1'b0;
      pick_stream <= 1'b0;
      pick_index <= 1'b0;
    end else begin
      pick_arp <= arp_valid;
      pick_response <= !arp_valid && response_valid;
      pick_stream <= !arp_valid && !response_valid && destination_valid && |(record_valid & sized);
      pick_index <= !(record_valid[0] && sized[0]);
    end
  end

  // Sum the IPv4 header in a tree of registered adders. Its inputs settle one
  // cycle into PREPARE, and PREPARE lasts longer than the tree is deep.
  localparam logic [17:0] HEADER_CONSTANT = 18'h4500 + 18'h4000 + {2'd0, 8'd64, PROTOCOL_UDP};
  logic [16:0] sum_own, sum_target, sum_variable;
  logic [17:0] sum_addresses, sum_fixed;
  logic [18:0] sum_total;
  logic [16:0] sum_fold;

  always_ff @(posedge clock) begin
    sum_own <= {1'b0, own_ip[31:16]} + {1'b0, own_ip[15:0]};
    sum_target <= {1'b0, target_ip[31:16]} + {1'b0, target_ip[15:0]};
    sum_variable <= {1'b0, ip_length} + {1'b0, identification};
    sum_addresses <= {1'b0, sum_own} + {1'b0, sum_target};
    sum_fixed <= {1'b0, sum_variable} + HEADER_CONSTANT;
    sum_total <= {1'b0, sum_addresses} + {1'b0, sum_fixed};
    sum_fold <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
  end

  // Header images, first byte in the top bits
  logic [HEADER_BYTES*8-1:0] header;
  wire [HEADER_BYTES*8-1:0] arp_header = {
    target_mac, own_mac, ETHERTYPE_ARP,
    16'h0001, ETHERTYPE_IPV4, 8'd6, 8'd4, 16'h0002,
    own_mac, own_ip, target_mac, target_ip};
  wire [HEADER_BYTES*8-1:0] udp_header = {
    target_mac, own_mac, ETHERTYPE_IPV4,
    8'h45, 8'h00, ip_length, identification, 16'h4000, 8'd64, PROTOCOL_UDP, checksum,
    own_ip, target_ip,
    source_port, target_port, udp_length, 16'h0000};

  // Payload words reach word_data three cycles after their index
  logic  [8:0] word_index;
  logic [31:0] word_data;
  logic [31:0] current_word;
  logic  [5:0] phase_count;
  logic [10:0] payload_count;
  logic        payload_ending;
  logic  [1:0] lane;
  logic [10:0] last_payload_byte;
  logic        need_pad;
  logic  [4:0] pad_last;

  // Frames below the minimum carry 18 bytes of pad less the payload
  always_ff @(posedge clock) begin
    last_payload_byte <= {payload_words, 2'b00} - 1'b1;
    need_pad <= payload_words < 9'd5;
    pad_last <= 5'd17 - {payload_words[2:0], 2'b00};
  end

  assign response_word_index = word_index[3:0];

  // Offset in the record of the data word after the one at word_index
  logic [15:0] data_offset;
  assign read_offset = {data_offset, data_offset};

  // Take the stream header at selection, decode the word index a cycle ahead
  // of the data it selects, and pick the response or stream word
  logic [2:0][31:0] stream_header;
  logic             loading;
  logic [1:0]       word_select;
  logic [31:0]      response_hold, record_hold;

  always_ff @(posedge clock) begin
    if (loading) begin
      stream_header[0] <= {record_words[stream], fragment_index[stream], stream ? STREAM_PATCH : STREAM_RESULT};
      stream_header[1] <= records_sent[stream];
      stream_header[2] <= dropped[stream];
    end
    word_select <= word_index < 9'd3 ? word_index[1:0] : 2'd3;
    response_hold <= response_word;
    record_hold <= read_data[stream];
    if (source == SOURCE_RESPONSE)
      word_data <= response_hold;
    else if (word_select == 2'd3)
      word_data <= record_hold;
    else
      word_data <= stream_header[word_select];
  end

  // Byte stage: the frame without its check sequence
  typedef enum logic [1:0] {BYTE_IDLE, BYTE_PREAMBLE, BYTE_DATA, BYTE_FCS} byte_kind_t;
  byte_kind_t byte_kind;
  logic [7:0] byte_value;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      source <= SOURCE_ARP;
      stream <= 1'b0;
      loading <= 1'b0;
      target_mac <= '0;
      target_ip <= '0;
      target_port <= '0;
      source_port <= '0;
      payload_words <= '0;
      identification <= '0;
      checksum <= '0;
      prepare_count <= '0;
      fragment_index <= '0;
      fragment_base <= '0;
      records_sent <= '0;
      last_fragment <= 1'b0;
      closing <= 1'b0;
      close_counts <= 1'b0;
      close_ip <= 1'b0;
      close_response <= 1'b0;
      close_record <= '0;
      close_fragment <= '0;
      header <= '0;
      word_index <= '0;
      data_offset <= '0;
      current_word <= '0;
      phase_count <= '0;
      payload_count <= '0;
      payload_ending <= 1'b0;
      lane <= '0;
      byte_kind <= BYTE_IDLE;
      byte_value <= '0;
      arp_taken <= 1'b0;
      response_sent <= 1'b0;
      release_record <= '0;
      frames_sent <= '0;
    end else begin
      arp_taken <= 1'b0;
      response_sent <= 1'b0;
      release_record <= '0;
      byte_kind <= BYTE_IDLE;
      byte_value <= 8'h00;

      case (state)
        // Choose the next frame, then load its fields in the next cycle
        IDLE: begin
          prepare_count <= '0;
          word_index <= '0;
          if (pick_arp || pick_response || pick_stream) begin
            if (pick_arp)
              source <= SOURCE_ARP;
            else if (pick_response)
              source <= SOURCE_RESPONSE;
            else
              source <= SOURCE_STREAM;
            stream <= pick_index;
            loading <= 1'b1;
            state <= LOAD;
          end
        end

        LOAD: begin
          // Address the RAM one word ahead, to cover its four cycles to word_data
          data_offset <= fragment_base[stream] - 16'(STREAM_HEADER_WORDS - 1);
          state <= PREPARE;
          case (source)
            SOURCE_ARP: begin
              target_mac <= arp_mac;
              target_ip <= arp_ip;
              payload_words <= '0;
              arp_taken <= 1'b1;
            end
            SOURCE_RESPONSE: begin
              target_mac <= response_mac;
              target_ip <= response_ip;
              target_port <= response_port;
              source_port <= command_port;
              payload_words <= {5'd0, response_words};
            end
            default: begin
              // Send at most one fragment of the oldest record of the stream
              target_mac <= destination_mac;
              target_ip <= destination_ip;
              target_port <= destination_port;
              source_port <= command_port + 1'b1;
              if (!fits[stream]) begin
                payload_words <= 9'(FRAGMENT_WORDS + STREAM_HEADER_WORDS);
                last_fragment <= 1'b0;
              end else begin
                payload_words <= 9'(remaining[stream]) + 9'(STREAM_HEADER_WORDS);
                last_fragment <= 1'b1;
              end
            end
          endcase
        end

        PREPARE: begin
          // Wait for the checksum tree, then fold its last carry
          prepare_count <= prepare_count + 1'b1;
          if (prepare_count == 4'd11) begin
            checksum <= ~(sum_fold[15:0] + 16'(sum_fold[16]));
            state <= PREAMBLE;
            phase_count <= '0;
          end
        end

        PREAMBLE: begin
          byte_kind <= BYTE_PREAMBLE;
          byte_value <= phase_count == 6'd7 ? 8'hD5 : 8'h55;
          phase_count <= phase_count + 1'b1;
          if (phase_count == 6'd0)
            header <= source == SOURCE_ARP ? arp_header : udp_header;
          if (phase_count == 6'd7) begin
            phase_count <= '0;
            state <= HEADER;
          end
        end

        HEADER: begin
          byte_kind <= BYTE_DATA;
          byte_value <= header[HEADER_BYTES*8-1 -: 8];
          header <= header << 8;
          phase_count <= phase_count + 1'b1;
          payload_count <= last_payload_byte;
          payload_ending <= 1'b0;
          lane <= '0;
          if (phase_count == 6'(HEADER_BYTES - 1)) begin
            phase_count <= '0;
            if (payload_words != '0)
              state <= PAYLOAD;
            else
              state <= PAD;
          end
        end

        PAYLOAD: begin
          // Send each word lowest byte first, and flag the last byte a cycle ahead
          byte_kind <= BYTE_DATA;
          payload_count <= payload_count - 1'b1;
          payload_ending <= payload_count == 11'd1;
          lane <= lane + 1'b1;
          if (lane == 2'd0) begin
            byte_value <= word_data[7:0];
            current_word <= word_data;
            word_index <= word_index + 1'b1;
            data_offset <= data_offset + 1'b1;
          end else begin
            byte_value <= current_word[8 * lane +: 8];
          end
          if (payload_ending) begin
            if (need_pad)
              state <= PAD;
            else
              state <= FCS;
          end
        end

        PAD: begin
          // Fill the frame to its minimum of 60 bytes before the check sequence
          byte_kind <= BYTE_DATA;
          phase_count <= phase_count + 1'b1;
          if (phase_count == {1'b0, pad_last}) begin
            phase_count <= '0;
            state <= FCS;
          end
        end

        FCS: begin
          byte_kind <= BYTE_FCS;
          phase_count <= phase_count + 1'b1;
          if (phase_count == 6'd3) begin
            phase_count <= '0;
            state <= GAP;
          end
        end

        default: begin
          phase_count <= phase_count + 1'b1;
          if (phase_count == 6'd13)
            state <= IDLE;
        end
      endcase

      // Close the frame at the start of the gap, from enables registered
      // at the end of its check sequence
      closing <= state == FCS && phase_count == 6'd3;
      close_counts <= closing;
      close_ip <= closing && source != SOURCE_ARP;
      close_response <= closing && source == SOURCE_RESPONSE;
      for (int s = 0; s < 2; s++) begin
        close_record[s] <= closing && source == SOURCE_STREAM && stream == 1'(s) && last_fragment;
        close_fragment[s] <= closing && source == SOURCE_STREAM && stream == 1'(s) && !last_fragment;
      end
      if (close_counts)
        frames_sent <= frames_sent + 1'b1;
      if (close_ip)
        identification <= identification + 1'b1;
      if (close_response)
        response_sent <= 1'b1;
      for (int s = 0; s < 2; s++) begin
        if (close_record[s]) begin
          release_record[s] <= 1'b1;
          fragment_index[s] <= '0;
          fragment_base[s] <= '0;
          records_sent[s] <= records_sent[s] + 1'b1;
        end
        if (close_fragment[s]) begin
          fragment_index[s] <= fragment_index[s] + 1'b1;
          fragment_base[s] <= fragment_base[s] + 16'(FRAGMENT_WORDS);
        end
      end
    end
  end

  // Output stage: add the check sequence
  logic [31:0] crc;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      crc <= '1;
      tx_data <= '0;
      tx_ctl <= '0;
    end else begin
      case (byte_kind)
        BYTE_PREAMBLE: begin
          crc <= '1;
          tx_data <= byte_value;
          tx_ctl <= 2'b11;
        end
        BYTE_DATA: begin
          crc <= crc32_next(crc, byte_value);
          tx_data <= byte_value;
          tx_ctl <= 2'b11;
        end
        BYTE_FCS: begin
          crc <= {8'hFF, crc[31:8]};
          tx_data <= ~crc[7:0];
          tx_ctl <= 2'b11;
        end
        default: begin
          tx_data <= 8'h00;
          tx_ctl <= 2'b00;
        end
      endcase
    end
  end

endmodule
