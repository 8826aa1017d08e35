// Core statistics, status and step log

module core_registers
  import halo_pkg::*;
#(
  parameter int SNAP_TIMEOUT_CYCLES = 4096
) (
  input  logic                         clk,
  input  logic                         rst,

  // register bus from the bridge, one request outstanding
  input  logic                         core_bus_request,
  input  logic                         core_bus_write,
  input  logic [15:0]                  core_bus_address,
  input  logic [31:0]                  core_bus_write_data,
  output logic                         core_bus_response,
  output logic [31:0]                  core_bus_read_data,
  output logic                         core_bus_error,

  // snapshot unit registers, 0x0080 to 0x00BF
  output logic                         snap_bus_request,
  output logic                         snap_bus_write,
  output logic [5:0]                   snap_bus_address,
  output logic [31:0]                  snap_bus_write_data,
  input  logic                         snap_bus_response,
  input  logic [31:0]                  snap_bus_read_data,
  input  logic                         snap_bus_error,

  // per-face event pulses
  input  logic [FACES-1:0]             stat_frame_sent,
  input  logic [FACES-1:0]             stat_frame_received,
  input  logic [FACES-1:0]             stat_crc_error,
  input  logic [FACES-1:0]             stat_retransmit,
  input  logic [FACES-1:0]             stat_retrain,
  input  logic [FACES-1:0]             stat_credit_stall,
  input  logic [FACES-1:0]             stat_record_sent,
  input  logic [FACES-1:0]             stat_record_received,
  input  logic [FACES-1:0]             stat_filter_dropped,
  input  logic [FACES-1:0]             stat_overflow_drop,
  input  logic [FACES-1:0]             stat_broken,
  input  logic [FACES-1:0]             stat_protocol_error,

  // core event pulses
  input  logic                         stat_corrected,
  input  logic                         stat_uncorrectable,
  input  logic                         stat_home_dropped,
  input  logic                         stat_slot_error,
  input  logic                         stat_event_drop,

  // status levels and the step begin
  input  logic [FACES-1:0]             link_up,
  input  logic [FACES-1:0]             peer_ready,
  input  logic [FACES-1:0]             dropping,
  input  logic                         aligned,
  input  logic                         step_begin,
  input  logic [COORD_W-1:0]           step_width,

  // step log from the output port
  input  logic                         log_valid,
  input  logic [STEP_W-1:0]            log_step,
  input  logic [TRAILER_STATUS_W-1:0]  log_status,
  input  logic [FACES-1:0][15:0]       log_face_count,
  input  logic [15:0]                  log_halo_count,
  input  logic [19:0]                  log_latency
);

  // per-face counter slots, the two 48-bit counters kept apart
  localparam int FACE_COUNTERS = 10;
  localparam int WIDE_COUNTERS = 2;
  localparam int CORE_COUNTERS = 5;
  localparam int LOG_ENTRIES   = 16;
  localparam int LOG_W         = 16 + 16 + TRAILER_STATUS_W + 20 + FACES * 16 + 16;
  localparam int SNAP_TIMER_W  = $clog2(SNAP_TIMEOUT_CYCLES);

  localparam logic [15:0] ADDR_CORE_STATUS  = 16'h0100;
  localparam logic [15:0] ADDR_CORE_CLEAR   = 16'h0104;
  localparam logic [15:0] ADDR_WIDTH_IN_USE = 16'h0108;
  localparam logic [15:0] ADDR_LOG_HEAD     = 16'h010C;

  // Register every event once on entry
  // The pulses come from units all over the die, so each gets one flop
  // here and the counter adds from that flop.
  logic [FACES-1:0][FACE_COUNTERS-1:0] face_event;
  logic [FACES-1:0][WIDE_COUNTERS-1:0] wide_event;
  logic [CORE_COUNTERS-1:0]            core_event;
  logic [FACES-1:0]                    link_up_seen, peer_ready_seen, dropping_seen;
  logic                                aligned_seen;

  always_ff @(posedge clk) begin
    for (int face = 0; face < FACES; face++) begin
      face_event[face] <= {stat_protocol_error[face], stat_broken[face], stat_overflow_drop[face],
                           stat_filter_dropped[face], stat_credit_stall[face], stat_retrain[face],
                           stat_retransmit[face], stat_crc_error[face], stat_frame_received[face],
                           stat_frame_sent[face]};
      wide_event[face] <= {stat_record_received[face], stat_record_sent[face]};
    end
    core_event      <= {stat_event_drop, stat_slot_error, stat_home_dropped, stat_uncorrectable,
                        stat_corrected};
    link_up_seen    <= link_up;
    peer_ready_seen <= peer_ready;
    dropping_seen   <= dropping;
    aligned_seen    <= aligned;
  end

  // Request stage
  logic        request_valid, request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk)
    if (rst) begin
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request_valid <= core_bus_request;
      if (core_bus_request) begin
        request_write   <= core_bus_write;
        request_address <= core_bus_address;
        request_data    <= core_bus_write_data;
      end
    end

  // Decode the request
  logic       in_snap, in_core, in_log, in_face;
  logic [2:0] face_index;
  logic [3:0] face_word;
  logic       aligned_address;

  assign aligned_address = request_address[1:0] == 2'd0;
  assign in_snap    = request_address[15:6] == 10'h002;
  assign in_core    = request_address[15:8] == 8'h01 && request_address[7:2] <= 6'h08 && aligned_address;
  assign in_log     = request_address[15:10] == '0 && request_address[9] && aligned_address;
  assign in_face    = request_address[15:9] == 7'h08 && request_address[8:6] < 3'(FACES) && aligned_address;
  assign face_index = request_address[8:6];
  assign face_word  = request_address[5:2];

  // Counter clear
  // Each face gets its own copy of the clear, to keep the fan-out short.
  logic                clear_request;
  logic                core_clear;
  logic [FACES-1:0]    face_clear;

  assign clear_request = request_valid && request_write && request_address == ADDR_CORE_CLEAR
                         && request_data[0];

  always_ff @(posedge clk)
    if (rst) begin
      core_clear <= 1'b0;
      face_clear <= '0;
    end else begin
      core_clear <= clear_request;
      face_clear <= {FACES{clear_request}};
    end

  // Counters
  // A counter that counts in the clear cycle takes 1, so no event is lost.
  logic [31:0] face_count [FACES][FACE_COUNTERS];
  logic [47:0] wide_count [FACES][WIDE_COUNTERS];
  logic [15:0] wide_latch [FACES][WIDE_COUNTERS];
  logic [31:0] core_count [CORE_COUNTERS];

  for (genvar face = 0; face < FACES; face++) begin : g_face
    for (genvar counter = 0; counter < FACE_COUNTERS; counter++) begin : g_counter
      always_ff @(posedge clk)
        if (rst)
          face_count[face][counter] <= '0;
        else
          face_count[face][counter] <= (face_clear[face] ? 32'd0 : face_count[face][counter])
                                       + 32'(face_event[face][counter]);
    end

    for (genvar counter = 0; counter < WIDE_COUNTERS; counter++) begin : g_wide
      always_ff @(posedge clk)
        if (rst)
          wide_count[face][counter] <= '0;
        else
          wide_count[face][counter] <= (face_clear[face] ? 48'd0 : wide_count[face][counter])
                                       + 48'(wide_event[face][counter]);
    end
  end

  for (genvar counter = 0; counter < CORE_COUNTERS; counter++) begin : g_core_counter
    always_ff @(posedge clk)
      if (rst)
        core_count[counter] <= '0;
      else
        core_count[counter] <= (core_clear ? 32'd0 : core_count[counter]) + 32'(core_event[counter]);
  end

  // Width in use
  logic [COORD_W-1:0] width_in_use;

  always_ff @(posedge clk)
    if (rst)
      width_in_use <= COORD_W'(HALO_WIDTH_DEFAULT);
    else if (step_begin)
      width_in_use <= step_width;

  // Step log
  // An entry is written whole in one cycle, so a read of any word sees the
  // old entry or the new one. The entries are in distributed RAM, which a
  // reset does not clear, so each has a valid bit in flops.
  logic                      log_take;
  logic [LOG_W-17:0]         log_entry;
  logic [15:0]               log_head;
  logic [LOG_ENTRIES-1:0]    log_filled;
  logic [LOG_W-1:0]          log_memory [LOG_ENTRIES];

  always_ff @(posedge clk) begin
    log_take  <= log_valid && !rst;
    log_entry <= {log_halo_count, log_step, log_latency, log_status, log_face_count};
  end

  initial
    for (int entry = 0; entry < LOG_ENTRIES; entry++)
      log_memory[entry] = '0;

  always_ff @(posedge clk)
    if (log_take)
      log_memory[log_head[3:0]] <= {log_entry, log_head};

  always_ff @(posedge clk)
    if (rst) begin
      log_head   <= '0;
      log_filled <= '0;
    end else if (log_take) begin
      log_head                <= log_head + 16'd1;
      log_filled[log_head[3:0]] <= 1'b1;
    end

  // Read stage
  // Pick the word of every face, the core word and the log word, and latch
  // a 48-bit counter's high bits when its low word is read.
  logic [31:0] face_read [FACES];
  logic [31:0] core_read, log_read;
  logic        read_valid, read_write, read_snap, read_known;
  logic        read_face, read_log;
  logic [2:0]  read_face_index;
  logic [LOG_W-1:0] log_word_entry;

  assign log_word_entry = log_memory[request_address[8:5]];

  always_ff @(posedge clk)
    if (rst) begin
      read_valid      <= 1'b0;
      read_write      <= 1'b0;
      read_snap       <= 1'b0;
      read_known      <= 1'b0;
      read_face       <= 1'b0;
      read_log        <= 1'b0;
      read_face_index <= '0;
    end else begin
      read_valid      <= request_valid;
      read_write      <= request_write;
      read_snap       <= in_snap;
      read_face       <= in_face;
      read_log        <= in_log;
      read_face_index <= face_index;
      read_known      <= request_write ? request_address == ADDR_CORE_CLEAR
                                       : in_core || in_log || in_face;
    end

  for (genvar face = 0; face < FACES; face++) begin : g_face_read
    always_ff @(posedge clk) begin
      case (face_word)
        4'h6:    face_read[face] <= wide_count[face][0][31:0];
        4'h7:    face_read[face] <= 32'(wide_latch[face][0]);
        4'h8:    face_read[face] <= wide_count[face][1][31:0];
        4'h9:    face_read[face] <= 32'(wide_latch[face][1]);
        4'hA:    face_read[face] <= face_count[face][6];
        4'hB:    face_read[face] <= face_count[face][7];
        4'hC:    face_read[face] <= face_count[face][8];
        4'hD:    face_read[face] <= face_count[face][9];
        4'hE:    face_read[face] <= {29'd0, dropping_seen[face], peer_ready_seen[face], link_up_seen[face]};
        4'hF:    face_read[face] <= '0;
        4'h0:    face_read[face] <= face_count[face][0];
        4'h1:    face_read[face] <= face_count[face][1];
        4'h2:    face_read[face] <= face_count[face][2];
        4'h3:    face_read[face] <= face_count[face][3];
        4'h4:    face_read[face] <= face_count[face][4];
        default: face_read[face] <= face_count[face][5];
      endcase
    end

    for (genvar counter = 0; counter < WIDE_COUNTERS; counter++) begin : g_latch
      always_ff @(posedge clk)
        if (rst || face_clear[face])
          wide_latch[face][counter] <= '0;
        else if (request_valid && !request_write && in_face && face_index == 3'(face)
                 && face_word == 4'(6 + 2 * counter))
          wide_latch[face][counter] <= wide_count[face][counter][47:32];
    end
  end

  always_ff @(posedge clk) begin
    case (request_address[7:2])
      6'h00:   core_read <= {31'd0, aligned_seen};
      6'h02:   core_read <= 32'(width_in_use);
      6'h03:   core_read <= 32'(log_head);
      6'h04:   core_read <= core_count[0];
      6'h05:   core_read <= core_count[1];
      6'h06:   core_read <= core_count[2];
      6'h07:   core_read <= core_count[3];
      6'h08:   core_read <= core_count[4];
      default: core_read <= '0;
    endcase

    case (request_address[4:2])
      3'd0:    log_read <= log_word_entry[LOG_W-1 -: 32];
      3'd1:    log_read <= log_word_entry[16 + FACES*16 + 31 -: 32];
      3'd2:    log_read <= 32'(log_word_entry[16 + FACES*16 + TRAILER_STATUS_W - 1 -: 10]);
      3'd3:    log_read <= 32'(log_word_entry[16 + FACES*16 + TRAILER_STATUS_W +: 20]);
      3'd4:    log_read <= log_word_entry[16 +: 32];
      3'd5:    log_read <= log_word_entry[48 +: 32];
      3'd6:    log_read <= log_word_entry[80 +: 32];
      default: log_read <= {log_filled[request_address[8:5]], 15'd0, log_word_entry[15:0]};
    endcase
  end

  // Forward the snapshot registers, with a limit on the answer
  logic                    snap_waiting;
  logic [SNAP_TIMER_W-1:0] snap_timer;
  logic                    snap_answer, snap_answer_error;
  logic [31:0]             snap_answer_data;

  always_ff @(posedge clk)
    if (rst) begin
      snap_bus_request    <= 1'b0;
      snap_bus_write      <= 1'b0;
      snap_bus_address    <= '0;
      snap_bus_write_data <= '0;
      snap_waiting        <= 1'b0;
      snap_timer          <= '0;
      snap_answer         <= 1'b0;
      snap_answer_error   <= 1'b0;
      snap_answer_data    <= '0;
    end else begin
      snap_bus_request <= request_valid && in_snap;
      snap_answer      <= 1'b0;
      if (request_valid && in_snap) begin
        snap_bus_write      <= request_write;
        snap_bus_address    <= request_address[5:0];
        snap_bus_write_data <= request_data;
        snap_waiting        <= 1'b1;
        snap_timer          <= '0;
      end else if (snap_waiting) begin
        snap_timer <= snap_timer + 1'b1;
        if (snap_bus_response) begin
          snap_waiting      <= 1'b0;
          snap_answer       <= 1'b1;
          snap_answer_error <= snap_bus_error;
          snap_answer_data  <= snap_bus_read_data;
        end else if (snap_timer == SNAP_TIMER_W'(SNAP_TIMEOUT_CYCLES - 1)) begin
          snap_waiting      <= 1'b0;
          snap_answer       <= 1'b1;
          snap_answer_error <= 1'b1;
          snap_answer_data  <= '0;
        end
      end
    end

  // Answer stage
  always_ff @(posedge clk)
    if (rst) begin
      core_bus_response  <= 1'b0;
      core_bus_read_data <= '0;
      core_bus_error     <= 1'b0;
    end else begin
      core_bus_response <= 1'b0;
      if (read_valid && !read_snap) begin
        core_bus_response  <= 1'b1;
        core_bus_error     <= !read_known;
        core_bus_read_data <= !read_known || read_write ? 32'd0
                            : read_face ? face_read[read_face_index]
                            : read_log  ? log_read
                            : core_read;
      end else if (snap_answer) begin
        core_bus_response  <= 1'b1;
        core_bus_error     <= snap_answer_error;
        core_bus_read_data <= snap_answer_data;
      end
    end

endmodule
