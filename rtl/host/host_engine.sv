// Host protocol engine

module host_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] node_ip,

  // receive FIFO
  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  output logic        rx_ready,
  input  logic        rx_flush,

  // register bus
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_response,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error,

  // reply memory write port
  output logic        reply_we,
  output logic [8:0]  reply_waddr,
  output logic [31:0] reply_wdata,

  // reply to the transmitter, held while reply_request is high
  output logic        reply_request,
  input  logic        reply_acknowledge,
  output logic        reply_arp,
  output logic        reply_scratch,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [31:0] reply_source_ip,
  output logic [10:0] reply_length,

  // snapshot destination to the transmitter, held while arm_request is high
  output logic        arm_request,
  input  logic        arm_acknowledge,
  output logic [47:0] arm_mac,
  output logic [31:0] arm_ip,
  output logic [15:0] arm_port,
  output logic [15:0] arm_tag,
  output logic [31:0] arm_source_ip,

  // counters
  output logic        stat_ipv4_error,
  output logic        stat_arp_answered,
  output logic        stat_request_executed,
  output logic        stat_request_resent
);

  localparam logic [15:0] UDP_PORT      = 16'h4842;
  localparam logic [15:0] STATS_BASE    = 16'h1000;
  localparam int          STATS_WORDS   = 96;
  localparam logic [15:0] SNAP_CONTROL  = 16'h0080;
  localparam logic [15:0] SNAP_LOW      = 16'h0084;
  localparam logic [15:0] SNAP_HIGH     = 16'h0088;
  localparam logic [8:0]  SCRATCH_BASE  = 9'd384;

  localparam logic [7:0] OP_READ        = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_BURST_READ  = 8'h03;
  localparam logic [7:0] OP_BURST_WRITE = 8'h04;
  localparam logic [7:0] OP_STATISTICS  = 8'h05;
  localparam logic [7:0] OP_SNAPSHOT    = 8'h06;

  localparam logic [7:0] STATUS_DONE      = 8'd0;
  localparam logic [7:0] STATUS_BUS_ERROR = 8'd1;
  localparam logic [7:0] STATUS_MALFORMED = 8'd2;
  localparam logic [7:0] STATUS_BUSY      = 8'd3;

  typedef enum logic [4:0] {
    IDLE,
    LENGTH,
    HEADER,
    CLASSIFY,
    REQUEST,
    CHECK,
    TAKE,
    READ_ISSUE,
    WRITE_ISSUE,
    BUS_WAIT,
    ARM,
    ARM_RELEASE,
    FINISH,
    SEND,
    SEND_RELEASE,
    SKIP
  } state_t;

  state_t state;

  // Acknowledge synchronizers
  logic reply_done, arm_done;

  sync_bit reply_sync (.clk(clk), .d(reply_acknowledge), .q(reply_done));
  sync_bit arm_sync   (.clk(clk), .d(arm_acknowledge),   .q(arm_done));

  // Frame bytes
  logic [335:0] header;
  logic [95:0]  request, data_shift;
  logic [15:0]  remaining, frame_length;
  logic [6:0]   index;
  logic [19:0]  checksum;
  logic         take, length_high_done, frame_lost, reading;

  assign reading  = state == LENGTH || state == HEADER || state == REQUEST
                    || state == TAKE || state == SKIP;
  assign rx_ready = reading && !frame_lost;
  assign take     = rx_valid && rx_ready;

  function automatic logic [7:0] header_byte(input int position);
    return header[335 - 8 * position -: 8];
  endfunction

  // Header fields
  logic [15:0] ethertype, ip_total, udp_length, payload_length;
  logic [13:0] ip_fragment;
  logic [31:0] source_ip, target_ip;
  logic [47:0] source_mac;
  logic [15:0] source_port, target_port;
  logic [16:0] checksum_fold;
  logic        arp_request, ip_header_ok, ip_for_node, udp_length_ok;

  assign ethertype   = {header_byte(12), header_byte(13)};
  assign source_mac  = {header_byte(6), header_byte(7), header_byte(8),
                        header_byte(9), header_byte(10), header_byte(11)};
  assign ip_fragment = {header[173:168], header_byte(21)};
  assign ip_total    = {header_byte(16), header_byte(17)};
  assign source_ip   = {header_byte(26), header_byte(27), header_byte(28), header_byte(29)};
  assign target_ip   = {header_byte(30), header_byte(31), header_byte(32), header_byte(33)};
  assign source_port = {header_byte(34), header_byte(35)};
  assign target_port = {header_byte(36), header_byte(37)};
  assign udp_length  = {header_byte(38), header_byte(39)};

  assign arp_request = ethertype == 16'h0806
                       && {header_byte(14), header_byte(15), header_byte(16), header_byte(17),
                           header_byte(18), header_byte(19), header_byte(20), header_byte(21)}
                          == 64'h0001_0800_0604_0001
                       && {header_byte(38), header_byte(39), header_byte(40), header_byte(41)} == node_ip;

  // The ones' complement sum of a good header is 0xFFFF
  assign checksum_fold = 17'(checksum[15:0]) + 17'(checksum[19:16]);

  assign ip_header_ok = header_byte(14) == 8'h45
                        && ip_total >= 16'd20 && ip_total <= frame_length - 16'd14
                        && ip_fragment == 14'd0
                        && (checksum_fold[15:0] + 16'(checksum_fold[16])) == 16'hFFFF;

  assign ip_for_node = target_ip == node_ip && header_byte(23) == 8'd17 && target_port == UDP_PORT;

  assign udp_length_ok  = udp_length >= 16'd8 && udp_length <= ip_total - 16'd20;
  assign payload_length = udp_length - 16'd8;

  // Request fields
  logic [7:0]  opcode;
  logic [15:0] tag, word_count;
  logic [31:0] address;
  logic [8:0]  words_needed;
  logic        opcode_ok, count_ok, align_ok, length_ok;

  assign opcode     = request[95:88];
  assign tag        = request[79:64];
  assign word_count = request[63:48];
  assign address    = request[31:0];

  always_comb begin
    opcode_ok    = 1'b1;
    count_ok     = 1'b0;
    align_ok     = address[1:0] == 2'd0;
    words_needed = '0;
    case (opcode)
      OP_READ:        count_ok = word_count == 16'd1;
      OP_WRITE: begin
        count_ok     = word_count == 16'd1;
        words_needed = 9'd1;
      end
      OP_BURST_READ:  count_ok = word_count >= 16'd1 && word_count <= 16'd256;
      OP_BURST_WRITE: begin
        count_ok     = word_count >= 16'd1 && word_count <= 16'd256;
        words_needed = word_count[8:0];
      end
      OP_STATISTICS: begin
        count_ok = word_count == 16'd0;
        align_ok = 1'b1;
      end
      OP_SNAPSHOT: begin
        count_ok     = word_count == 16'd3;
        align_ok     = 1'b1;
        words_needed = 9'd3;
      end
      default:        opcode_ok = 1'b0;
    endcase
  end

  assign length_ok = udp_length_ok && payload_length >= 16'd12 + {5'd0, words_needed, 2'd0};

  // Stored reply of the last executed request
  logic [7:0]  stored_opcode;
  logic [15:0] stored_tag, stored_port;
  logic [31:0] stored_ip;
  logic [10:0] stored_length;
  logic        stored_valid, resent;

  assign resent = stored_valid && opcode == stored_opcode && tag == stored_tag
                  && source_ip == stored_ip && source_port == stored_port;

  // Execution state
  logic [31:0] current;
  logic [8:0]  done, total_words;
  logic [7:0]  status;
  logic [1:0]  header_word;
  logic [3:0]  take_count;
  logic        scratch, returns_data, arm_then_finish;
  logic [15:0] snapshot_address;
  logic [31:0] snapshot_data;

  assign returns_data = opcode == OP_READ || opcode == OP_BURST_READ || opcode == OP_STATISTICS;

  always_comb
    case (done[1:0])
      2'd0:    begin snapshot_address = SNAP_LOW;     snapshot_data = data_shift[63:32]; end
      2'd1:    begin snapshot_address = SNAP_HIGH;    snapshot_data = data_shift[31:0];  end
      default: begin snapshot_address = SNAP_CONTROL; snapshot_data = data_shift[95:64]; end
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      state                 <= IDLE;
      header                <= '0;
      request               <= '0;
      data_shift            <= '0;
      remaining             <= '0;
      frame_length          <= '0;
      index                 <= '0;
      checksum              <= '0;
      length_high_done      <= 1'b0;
      frame_lost            <= 1'b0;
      bus_request           <= 1'b0;
      bus_write             <= 1'b0;
      bus_address           <= '0;
      bus_write_data        <= '0;
      reply_we              <= 1'b0;
      reply_waddr           <= '0;
      reply_wdata           <= '0;
      reply_request         <= 1'b0;
      reply_arp             <= 1'b0;
      reply_scratch         <= 1'b0;
      reply_mac             <= '0;
      reply_ip              <= '0;
      reply_port            <= '0;
      reply_source_ip       <= '0;
      reply_length          <= '0;
      arm_request           <= 1'b0;
      arm_mac               <= '0;
      arm_ip                <= '0;
      arm_port              <= '0;
      arm_tag               <= '0;
      arm_source_ip         <= '0;
      stored_opcode         <= '0;
      stored_tag            <= '0;
      stored_port           <= '0;
      stored_ip             <= '0;
      stored_length         <= '0;
      stored_valid          <= 1'b0;
      current               <= '0;
      done                  <= '0;
      total_words           <= '0;
      status                <= '0;
      header_word           <= '0;
      take_count            <= '0;
      scratch               <= 1'b0;
      arm_then_finish       <= 1'b0;
      stat_ipv4_error       <= 1'b0;
      stat_arp_answered     <= 1'b0;
      stat_request_executed <= 1'b0;
      stat_request_resent   <= 1'b0;
    end else begin
      bus_request           <= 1'b0;
      reply_we              <= 1'b0;
      stat_ipv4_error       <= 1'b0;
      stat_arp_answered     <= 1'b0;
      stat_request_executed <= 1'b0;
      stat_request_resent   <= 1'b0;

      // count the frame's bytes
      if (take && state != LENGTH) remaining <= remaining - 1'b1;

      // A FIFO clear loses the rest of the frame. Reading stops at the next
      // byte it needs, so a request that still needs bytes ends without a
      // reply, and one whose bytes are all in hand finishes and replies.
      if (rx_flush && state != IDLE) frame_lost <= 1'b1;

      if (frame_lost && reading) begin
        frame_lost <= 1'b0;
        state      <= IDLE;
      end else case (state)
        IDLE:
          if (rx_valid) begin
            length_high_done <= 1'b0;
            state            <= LENGTH;
          end

        // length before the frame, FCS bytes after it
        LENGTH:
          if (take) begin
            frame_length     <= {frame_length[7:0], rx_data};
            length_high_done <= 1'b1;
            if (length_high_done) begin
              remaining <= {frame_length[7:0], rx_data} + 16'd4;
              index     <= '0;
              checksum  <= '0;
              state     <= HEADER;
            end
          end

        // Ethernet and IPv4 and UDP, or Ethernet and ARP
        HEADER:
          if (take) begin
            header <= {header[327:0], rx_data};
            index  <= index + 1'b1;
            if (index >= 7'd15 && index <= 7'd33 && index[0])
              checksum <= checksum + 20'({header[7:0], rx_data});
            if (index == 7'd41) state <= CLASSIFY;
          end

        CLASSIFY: begin
          reply_mac       <= source_mac;
          reply_ip        <= source_ip;
          reply_port      <= source_port;
          reply_source_ip <= node_ip;
          reply_arp       <= 1'b0;
          reply_scratch   <= 1'b0;
          index           <= '0;
          if (arp_request) begin
            reply_mac         <= {header_byte(22), header_byte(23), header_byte(24),
                                  header_byte(25), header_byte(26), header_byte(27)};
            reply_ip          <= {header_byte(28), header_byte(29), header_byte(30), header_byte(31)};
            reply_arp         <= 1'b1;
            reply_length      <= '0;
            stat_arp_answered <= 1'b1;
            state             <= SEND;
          end else if (ethertype == 16'h0800 && !ip_header_ok) begin
            stat_ipv4_error <= 1'b1;
            state           <= SKIP;
          end else if (ethertype == 16'h0800 && ip_for_node) begin
            state <= REQUEST;
          end else begin
            state <= SKIP;
          end
        end

        // request header
        REQUEST:
          if (take) begin
            request <= {request[87:0], rx_data};
            index   <= index + 1'b1;
            if (index == 7'd11) state <= CHECK;
          end

        CHECK: begin
          current         <= address;
          done            <= '0;
          status          <= STATUS_DONE;
          scratch         <= 1'b0;
          header_word     <= '0;
          arm_then_finish <= 1'b0;
          total_words     <= word_count[8:0];
          take_count      <= 4'd4;
          if (resent) begin
            stat_request_resent <= 1'b1;
            reply_length        <= stored_length;
            state               <= SEND;
          end else if (!opcode_ok || !count_ok || !align_ok || !length_ok) begin
            status  <= STATUS_MALFORMED;
            scratch <= 1'b1;
            state   <= FINISH;
          end else begin
            case (opcode)
              OP_READ, OP_BURST_READ: state <= READ_ISSUE;
              OP_STATISTICS: begin
                current     <= {16'd0, STATS_BASE};
                total_words <= 9'(STATS_WORDS);
                state       <= READ_ISSUE;
              end
              OP_SNAPSHOT: begin
                take_count <= 4'd12;
                state      <= TAKE;
              end
              default: state <= TAKE;
            endcase
          end
        end

        // write data, one word or the three snapshot words
        TAKE:
          if (take) begin
            data_shift <= {data_shift[87:0], rx_data};
            take_count <= take_count - 1'b1;
            if (take_count == 4'd1) state <= WRITE_ISSUE;
          end

        READ_ISSUE:
          if (current[31:16] != 16'd0) begin
            status <= STATUS_BUS_ERROR;
            state  <= FINISH;
          end else begin
            bus_request <= 1'b1;
            bus_write   <= 1'b0;
            bus_address <= current[15:0];
            state       <= BUS_WAIT;
          end

        WRITE_ISSUE:
          if (opcode == OP_SNAPSHOT) begin
            bus_request    <= 1'b1;
            bus_write      <= 1'b1;
            bus_address    <= snapshot_address;
            bus_write_data <= snapshot_data;
            state          <= BUS_WAIT;
          end else if (current[31:16] != 16'd0) begin
            status <= STATUS_BUS_ERROR;
            state  <= FINISH;
          end else begin
            bus_request    <= 1'b1;
            bus_write      <= 1'b1;
            bus_address    <= current[15:0];
            bus_write_data <= data_shift[31:0];
            state          <= BUS_WAIT;
          end

        // one response for each request
        BUS_WAIT:
          if (bus_response) begin
            if (bus_error) begin
              status <= (opcode == OP_SNAPSHOT && done == 9'd2) ? STATUS_BUSY : STATUS_BUS_ERROR;
              state  <= FINISH;
            end else begin
              done    <= done + 1'b1;
              current <= current + 32'd4;
              if (!bus_write) begin
                reply_we    <= 1'b1;
                reply_waddr <= done + 9'd3;
                reply_wdata <= bus_read_data;
              end
              arm_then_finish <= done + 1'b1 == total_words;
              if (bus_write && bus_address == SNAP_CONTROL)
                state <= ARM;
              else if (done + 1'b1 == total_words)
                state <= FINISH;
              else if (bus_write)
                state <= state_t'(opcode == OP_SNAPSHOT ? WRITE_ISSUE : TAKE);
              else
                state <= READ_ISSUE;
              take_count <= 4'd4;
            end
          end

        // hand the snapshot's destination to the transmitter
        ARM:
          if (!arm_done && !arm_request) begin
            arm_mac       <= reply_mac;
            arm_ip        <= reply_ip;
            arm_port      <= reply_port;
            arm_tag       <= tag;
            arm_source_ip <= node_ip;
            arm_request   <= 1'b1;
          end else if (arm_done && arm_request) begin
            arm_request <= 1'b0;
            state       <= ARM_RELEASE;
          end

        ARM_RELEASE:
          if (!arm_done) state <= state_t'(arm_then_finish ? FINISH : TAKE);

        // write the reply header, then send
        FINISH: begin
          reply_we    <= 1'b1;
          reply_waddr <= (scratch ? SCRATCH_BASE : 9'd0) + 9'(header_word);
          case (header_word)
            2'd0:    reply_wdata <= {opcode | 8'h80, status, tag};
            2'd1:    reply_wdata <= {7'd0, done, 16'd0};
            default: reply_wdata <= address;
          endcase
          header_word <= header_word + 1'b1;
          if (header_word == 2'd2) begin
            reply_length  <= 11'd12 + (returns_data ? {done, 2'd0} : 11'd0);
            reply_scratch <= scratch;
            if (!scratch) begin
              stored_opcode         <= opcode;
              stored_tag            <= tag;
              stored_ip             <= source_ip;
              stored_port           <= source_port;
              stored_length         <= 11'd12 + (returns_data ? {done, 2'd0} : 11'd0);
              stored_valid          <= 1'b1;
              stat_request_executed <= 1'b1;
            end
            state <= SEND;
          end
        end

        // The transmitter acknowledges when the frame has left, so the reply
        // memory is never rewritten under it.
        SEND:
          if (!reply_done && !reply_request) begin
            reply_request <= 1'b1;
          end else if (reply_done && reply_request) begin
            reply_request <= 1'b0;
            state         <= SEND_RELEASE;
          end

        SEND_RELEASE:
          if (!reply_done) state <= SKIP;

        // drop what is left of the frame
        SKIP:
          if (remaining == 16'd0 || (take && remaining == 16'd1)) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
