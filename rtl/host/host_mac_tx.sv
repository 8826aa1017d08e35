// RGMII transmit MAC

module host_mac_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] node_mac,

  // reply from ctrl, held while reply_request is high
  input  logic        reply_request,
  output logic        reply_acknowledge,
  input  logic        reply_arp,
  input  logic        reply_scratch,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [31:0] reply_source_ip,
  input  logic [10:0] reply_length,
  output logic [8:0]  reply_read_address,
  input  logic [31:0] reply_read_data,

  // snapshot datagram
  input  logic        datagram_valid,
  output logic        datagram_done,
  input  logic [47:0] datagram_mac,
  input  logic [31:0] datagram_ip,
  input  logic [15:0] datagram_port,
  input  logic [31:0] datagram_source_ip,
  input  logic [10:0] datagram_length,
  output logic [8:0]  datagram_read_address,
  input  logic [31:0] datagram_read_data,

  // to the DDR output registers
  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl
);

  localparam logic [15:0] UDP_PORT     = 16'h4842;
  localparam int          HEADER_BYTES = 42;
  localparam int          GAP_BYTES    = 12;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    SEND,
    GAP
  } state_t;

  typedef enum logic [2:0] {
    PHASE_PREAMBLE,
    PHASE_HEADER,
    PHASE_BODY,
    PHASE_PAD,
    PHASE_FCS
  } phase_t;

  typedef enum logic [1:0] {
    ENTRY_IDLE,
    ENTRY_RAW,
    ENTRY_DATA,
    ENTRY_FCS
  } entry_t;

  state_t state;
  phase_t phase;

  logic reply_seen;

  sync_bit reply_sync (.clk(clk), .d(reply_request), .q(reply_seen));

  // Frame fields
  logic        arp, from_snapshot;
  logic [47:0] target_mac;
  logic [31:0] target_ip, source_ip;
  logic [15:0] target_port;
  logic [10:0] payload_length, pad_length, phase_left;
  logic        phase_last, has_payload, has_pad, payload_single, pad_single;
  logic [15:0] identification, ip_length, udp_length;
  logic [19:0] checksum_sum;
  logic [15:0] checksum_term;
  logic [15:0] checksum;
  logic [3:0]  prepare_step;
  logic        prepare_last;
  logic [4:0]  finish;
  logic [335:0] header_shift, header_load;

  // checksum words, one a cycle
  logic [15:0] checksum_word;

  always_comb
    case (prepare_step)
      4'd1:    checksum_word = 16'h4500;
      4'd2:    checksum_word = ip_length;
      4'd3:    checksum_word = identification;
      4'd4:    checksum_word = 16'h4000;
      4'd5:    checksum_word = 16'h4011;
      4'd6:    checksum_word = source_ip[31:16];
      4'd7:    checksum_word = source_ip[15:0];
      4'd8:    checksum_word = target_ip[31:16];
      4'd9:    checksum_word = target_ip[15:0];
      default: checksum_word = 16'h0000;
    endcase

  always_comb
    if (arp)
      header_load = {target_mac, node_mac, 16'h0806, 16'h0001, 16'h0800, 8'h06, 8'h04,
                     16'h0002, node_mac, source_ip, target_mac, target_ip};
    else
      header_load = {target_mac, node_mac, 16'h0800, 8'h45, 8'h00, ip_length, identification,
                     16'h4000, 8'h40, 8'h11, checksum, source_ip, target_ip,
                     UDP_PORT, target_port, udp_length, 16'h0000};

  // Entry generator
  // The entry is built from masks rather than a case with constant values,
  // because synthesis turns a constant branch into the LSR of the read
  // registers, a control set of their own driven by the state flops.
  entry_t      entry;
  logic [7:0]  entry_byte;
  logic        entry_memory;
  logic [1:0]  entry_fcs;
  logic [10:0] body_address;
  logic        sending, in_preamble, in_header, in_body, in_fcs;

  assign sending      = state == SEND;
  assign in_preamble  = sending && phase == PHASE_PREAMBLE;
  assign in_header    = sending && phase == PHASE_HEADER;
  assign in_body      = sending && phase == PHASE_BODY;
  assign in_fcs       = sending && phase > PHASE_PAD;
  assign entry        = entry_t'({sending && !in_preamble, in_preamble || in_fcs});
  assign entry_byte   = (header_shift[335:328] & {8{in_header}})
                        | ({phase_last, 7'h55} & {8{in_preamble}});
  assign entry_memory = in_body;
  assign entry_fcs    = 2'(3'd4 - 3'(phase_left));

  assign reply_read_address    = body_address[10:2];
  assign datagram_read_address = body_address[10:2];

  always_ff @(posedge clk)
    if (rst) begin
      state             <= IDLE;
      phase             <= PHASE_PREAMBLE;
      phase_left        <= '0;
      phase_last        <= 1'b0;
      has_payload       <= 1'b0;
      has_pad           <= 1'b0;
      payload_single    <= 1'b0;
      pad_single        <= 1'b0;
      reply_acknowledge <= 1'b0;
      datagram_done     <= 1'b0;
      arp               <= 1'b0;
      from_snapshot     <= 1'b0;
      target_mac        <= '0;
      target_ip         <= '0;
      target_port       <= '0;
      source_ip         <= '0;
      payload_length    <= '0;
      pad_length        <= '0;
      identification    <= '0;
      ip_length         <= '0;
      udp_length        <= '0;
      checksum_sum      <= '0;
      checksum_term     <= '0;
      checksum          <= '0;
      prepare_step      <= '0;
      prepare_last      <= 1'b0;
      finish            <= '0;
      header_shift      <= '0;
      body_address      <= '0;
    end else begin
      // Acknowledge a frame once its last byte is in the output register,
      // so a reset never cuts a frame that has been acknowledged.
      finish            <= {finish[3:0], in_fcs && phase_last};
      datagram_done     <= finish[4] && from_snapshot;
      reply_acknowledge <= (reply_acknowledge && reply_seen) || (finish[4] && !from_snapshot);

      case (state)
        // replies go ahead of snapshot datagrams
        IDLE: begin
          prepare_step  <= '0;
          prepare_last  <= 1'b0;
          checksum_sum  <= '0;
          checksum_term <= '0;
          if (reply_seen && !reply_acknowledge) begin
            arp            <= reply_arp;
            from_snapshot  <= 1'b0;
            target_mac     <= reply_mac;
            target_ip      <= reply_ip;
            target_port    <= reply_port;
            source_ip      <= reply_source_ip;
            payload_length <= reply_length;
            body_address   <= reply_scratch ? 11'd1536 : 11'd0;
            state          <= PREPARE;
          end else if (datagram_valid) begin
            arp            <= 1'b0;
            from_snapshot  <= 1'b1;
            target_mac     <= datagram_mac;
            target_ip      <= datagram_ip;
            target_port    <= datagram_port;
            source_ip      <= datagram_source_ip;
            payload_length <= datagram_length;
            body_address   <= '0;
            state          <= PREPARE;
          end
        end

        // Size the frame, sum the IPv4 header, then load it. The load is
        // timed by its own flag, because it enables all 336 header flops.
        PREPARE: begin
          prepare_step <= prepare_step + 1'b1;
          prepare_last <= prepare_step == 4'd12;
          ip_length    <= 16'd28 + 16'(payload_length);
          udp_length   <= 16'd8 + 16'(payload_length);
          pad_length   <= payload_length < 11'd18 ? 11'd18 - payload_length : 11'd0;
          has_payload  <= payload_length != 11'd0;
          has_pad      <= pad_length != 11'd0;
          payload_single <= payload_length == 11'd1;
          pad_single   <= pad_length == 11'd1;
          checksum_term <= checksum_word;
          if (prepare_step <= 4'd10)
            checksum_sum <= checksum_sum + 20'(checksum_term);
          else if (prepare_step == 4'd11)
            checksum_sum <= 20'(checksum_sum[15:0]) + 20'(checksum_sum[19:16]);
          else if (prepare_step == 4'd12)
            checksum <= ~(checksum_sum[15:0] + 16'(checksum_sum[16]));
          if (prepare_last) begin
            header_shift <= header_load;
            phase        <= PHASE_PREAMBLE;
            phase_left   <= 11'd8;
            phase_last   <= 1'b0;
            state        <= SEND;
          end
        end

        // Each phase ends on phase_last, a flag set a cycle ahead, so the
        // phase change does not wait for an 11-bit compare of the count.
        SEND: begin
          phase_left <= phase_left - 1'b1;
          phase_last <= phase_left == 11'd2;
          case (phase)
            PHASE_PREAMBLE:
              if (phase_last) begin
                phase      <= PHASE_HEADER;
                phase_left <= 11'(HEADER_BYTES);
                phase_last <= 1'b0;
              end
            PHASE_HEADER: begin
              header_shift <= header_shift << 8;
              if (phase_last) begin
                if (has_payload) begin
                  phase      <= PHASE_BODY;
                  phase_left <= payload_length;
                  phase_last <= payload_single;
                end else if (has_pad) begin
                  phase      <= PHASE_PAD;
                  phase_left <= pad_length;
                  phase_last <= pad_single;
                end else begin
                  phase      <= PHASE_FCS;
                  phase_left <= 11'd4;
                  phase_last <= 1'b0;
                end
              end
            end
            PHASE_BODY: begin
              body_address <= body_address + 1'b1;
              if (phase_last) begin
                if (has_pad) begin
                  phase      <= PHASE_PAD;
                  phase_left <= pad_length;
                  phase_last <= pad_single;
                end else begin
                  phase      <= PHASE_FCS;
                  phase_left <= 11'd4;
                  phase_last <= 1'b0;
                end
              end
            end
            PHASE_PAD:
              if (phase_last) begin
                phase      <= PHASE_FCS;
                phase_left <= 11'd4;
                phase_last <= 1'b0;
              end
            default:
              if (phase_last) begin
                phase_left <= 11'(GAP_BYTES);
                phase_last <= 1'b0;
                state      <= GAP;
                if (!arp) identification <= identification + 1'b1;
              end
          endcase
        end

        // inter-frame gap
        GAP: begin
          phase_left <= phase_left - 1'b1;
          phase_last <= phase_left == 11'd2;
          if (phase_last) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  // Memory byte, two cycles after its address
  // Both memories have their output register on. Their word is chosen and
  // registered once more before the byte select, because the block RAM
  // output and both selects did not fit one rgmii_tx cycle with margin.
  entry_t      read_entry, memory_entry, word_entry, fcs_entry;
  logic [7:0]  read_byte, held_byte, word_byte, data_byte;
  logic        read_memory, held_memory, word_memory;
  logic [1:0]  read_lane, held_lane, word_lane, read_fcs, held_fcs, word_fcs;
  logic [31:0] memory_word;

  always_ff @(posedge clk)
    if (rst) begin
      read_entry   <= ENTRY_IDLE;
      memory_entry <= ENTRY_IDLE;
      word_entry   <= ENTRY_IDLE;
      read_byte    <= '0;
      held_byte    <= '0;
      word_byte    <= '0;
      read_memory  <= 1'b0;
      held_memory  <= 1'b0;
      word_memory  <= 1'b0;
      read_lane    <= '0;
      held_lane    <= '0;
      word_lane    <= '0;
      read_fcs     <= '0;
      held_fcs     <= '0;
      word_fcs     <= '0;
    end else begin
      read_entry   <= entry;
      read_byte    <= entry_byte;
      read_memory  <= entry_memory;
      read_lane    <= body_address[1:0];
      read_fcs     <= entry_fcs;
      memory_entry <= read_entry;
      held_byte    <= read_byte;
      held_memory  <= read_memory;
      held_lane    <= read_lane;
      held_fcs     <= read_fcs;
      word_entry   <= memory_entry;
      word_byte    <= held_byte;
      word_memory  <= held_memory;
      word_lane    <= held_lane;
      word_fcs     <= held_fcs;
    end

  always_ff @(posedge clk)
    memory_word <= from_snapshot ? datagram_read_data : reply_read_data;

  always_comb
    if (!word_memory)
      data_byte = word_byte;
    else
      case (word_lane)
        2'd0:    data_byte = memory_word[31:24];
        2'd1:    data_byte = memory_word[23:16];
        2'd2:    data_byte = memory_word[15:8];
        default: data_byte = memory_word[7:0];
      endcase

  // CRC and output byte
  logic [7:0]  stage_byte, out_byte;
  logic [1:0]  stage_fcs;
  logic [31:0] crc, crc_next;
  logic        out_enable;

  host_crc_step crc_step (.crc(crc), .data(stage_byte), .next(crc_next));

  always_ff @(posedge clk)
    if (rst) begin
      fcs_entry  <= ENTRY_IDLE;
      stage_byte <= '0;
      stage_fcs  <= '0;
    end else begin
      fcs_entry  <= word_entry;
      stage_byte <= data_byte;
      stage_fcs  <= word_fcs;
    end

  // Load the CRC and the output byte
  // The byte is chosen with masks, so that the idle zero does not become an
  // LSR driven by fcs_entry.
  logic stage_data, stage_raw, stage_fcs_byte;

  assign stage_data     = fcs_entry == ENTRY_DATA;
  assign stage_raw      = fcs_entry == ENTRY_RAW;
  assign stage_fcs_byte = fcs_entry == ENTRY_FCS;

  always_ff @(posedge clk)
    if (rst) begin
      crc        <= '1;
      out_byte   <= '0;
      out_enable <= 1'b0;
    end else begin
      out_enable <= fcs_entry != ENTRY_IDLE;
      if (stage_data || stage_raw)
        crc <= crc_next | {32{stage_raw}};
      out_byte <= (stage_byte & {8{stage_data || stage_raw}}) | (~crc[8 * stage_fcs +: 8] & {8{stage_fcs_byte}});
    end

  assign tx_data_rise = out_byte[3:0];
  assign tx_data_fall = out_byte[7:4];
  assign tx_ctl       = out_enable;

endmodule
