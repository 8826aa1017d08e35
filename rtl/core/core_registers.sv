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

  // Counters are numbered {group, event}. Groups 0 to 5 are the faces with
  // 12 events each, and group 6 holds the 5 core events.
  localparam int FACE_EVENTS = 12;
  localparam int CORE_EVENTS = 5;
  localparam int GROUPS      = FACES + 1;
  localparam int LOG_ENTRIES = 16;
  localparam int LOG_W       = 16 + 16 + TRAILER_STATUS_W + 20 + FACES * 16 + 16;
  localparam int SNAP_TIMER_W = $clog2(SNAP_TIMEOUT_CYCLES);

  localparam logic [15:0] ADDR_CORE_STATUS  = 16'h0100;
  localparam logic [15:0] ADDR_CORE_CLEAR   = 16'h0104;
  localparam logic [15:0] ADDR_WIDTH_IN_USE = 16'h0108;
  localparam logic [15:0] ADDR_LOG_HEAD     = 16'h010C;

  function automatic bit counter_exists(input int group, input int event_index);
    return group < FACES ? event_index < FACE_EVENTS : event_index < CORE_EVENTS;
  endfunction

  // Register every event once on entry
  // The pulses come from units all over the die, so each gets one flop
  // here and the counter adds from that flop.
  logic [FACE_EVENTS-1:0] group_event [GROUPS];
  logic [FACES-1:0]       link_up_seen, peer_ready_seen, dropping_seen;
  logic                   aligned_seen;

  always_ff @(posedge clk) begin
    for (int face = 0; face < FACES; face++)
      group_event[face] <= {stat_protocol_error[face], stat_broken[face], stat_overflow_drop[face],
                            stat_filter_dropped[face], stat_record_received[face], stat_record_sent[face],
                            stat_credit_stall[face], stat_retrain[face], stat_retransmit[face],
                            stat_crc_error[face], stat_frame_received[face], stat_frame_sent[face]};
    group_event[FACES] <= FACE_EVENTS'({stat_event_drop, stat_slot_error, stat_home_dropped,
                                        stat_uncorrectable, stat_corrected});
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
  logic [5:0] core_word;
  logic       aligned_address;
  logic       counter_read, counter_low;
  logic [6:0] counter_slot;

  assign aligned_address = request_address[1:0] == 2'd0;
  assign in_snap    = request_address[15:6] == 10'h002;
  assign in_core    = request_address[15:8] == 8'h01 && request_address[7:2] <= 6'h08 && aligned_address;
  assign in_log     = request_address[15:10] == '0 && request_address[9] && aligned_address;
  assign in_face    = request_address[15:9] == 7'h08 && request_address[8:6] < 3'(FACES) && aligned_address;
  assign face_index = request_address[8:6];
  assign face_word  = request_address[5:2];
  assign core_word  = request_address[7:2];

  // face words 0 to 13 and core words 4 to 8 are counters, the odd ones of
  // face words 6 to 9 being the latched high words
  always_comb begin
    counter_read = 1'b0;
    counter_low  = 1'b0;
    counter_slot = '0;
    if (in_face) begin
      counter_slot[6:4] = face_index;
      case (face_word)
        4'h6, 4'h8: begin
          counter_read = 1'b1;
          counter_low  = 1'b1;
          counter_slot[3:0] = face_word == 4'h6 ? 4'd6 : 4'd7;
        end
        4'h7, 4'h9, 4'hE, 4'hF: ;
        default: begin
          counter_read      = 1'b1;
          counter_slot[3:0] = face_word < 4'h6 ? face_word : face_word - 4'd2;
        end
      endcase
    end else if (in_core && core_word >= 6'h04) begin
      counter_read = 1'b1;
      counter_slot = {3'(FACES), 4'(core_word - 6'h04)};
    end
  end

  // Counter clear
  logic clear_request, clear_now;

  assign clear_request = request_valid && request_write && request_address == ADDR_CORE_CLEAR
                         && request_data[0];

  always_ff @(posedge clk)
    clear_now <= clear_request && !rst;

  // Counter store
  // Each counter is a 48-bit word in block RAM plus an 8-bit count of the
  // events since the scanner last added them in. The scanner takes one
  // counter every other cycle, so it visits each of the 77 counters every
  // 154 cycles and the 8-bit count cannot overflow. A host read takes the
  // other cycles and adds the RAM word and the count of the same instant. A
  // clear zeroes every count and marks every RAM word stale in one cycle,
  // and a counter that counts in the clear cycle takes 1.
  logic                   scan_phase;
  logic [2:0]             scan_group;
  logic [3:0]             scan_event;
  logic [7:0]             pending [GROUPS][16];
  logic [127:0]           stale;

  always_ff @(posedge clk)
    if (rst) begin
      scan_phase <= 1'b0;
      scan_group <= '0;
      scan_event <= '0;
    end else begin
      scan_phase <= !scan_phase;
      if (!scan_phase) begin
        if (scan_group == 3'(FACES) && scan_event == 4'(CORE_EVENTS - 1)) begin
          scan_group <= '0;
          scan_event <= '0;
        end else if (scan_group != 3'(FACES) && scan_event == 4'(FACE_EVENTS - 1)) begin
          scan_group <= scan_group + 3'd1;
          scan_event <= '0;
        end else begin
          scan_event <= scan_event + 4'd1;
        end
      end
    end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar event_index = 0; event_index < 16; event_index++) begin : g_event
      if (counter_exists(group, event_index)) begin : g_count
        logic take;

        assign take = !scan_phase && scan_group == 3'(group) && scan_event == 4'(event_index);

        always_ff @(posedge clk)
          if (rst)
            pending[group][event_index] <= '0;
          else if (clear_now || take)
            pending[group][event_index] <= 8'(group_event[group][event_index]);
          else
            pending[group][event_index] <= pending[group][event_index] + 8'(group_event[group][event_index]);
      end else begin : g_none
        always_ff @(posedge clk)
          pending[group][event_index] <= '0;
      end
    end
  end

  // Host read waiting for its cycle
  logic       host_wait, host_low, host_issue;
  logic [6:0] host_slot;

  // Port pipeline, shared by the scanner (even cycles) and the host (odd)
  logic [6:0]  port_slot;
  logic        port_valid;
  logic        op1_valid, op1_scan, op1_low, op1_stale;
  logic [6:0]  op1_slot;
  logic [7:0]  op1_count;
  logic        op2_valid, op2_scan, op2_low, op2_stale;
  logic [6:0]  op2_slot;
  logic [7:0]  op2_count;
  logic [47:0] op2_word;
  logic [47:0] counter_sum;
  logic        counter_write;
  logic [47:0] counter_memory [128];
  logic [47:0] memory_word;

  // A host read waits while the scanner has taken the same counter's count
  // but not yet written its sum, which it does two cycles later.
  assign host_issue = scan_phase && host_wait && !(op1_valid && op1_scan && op1_slot == host_slot);
  assign port_valid = scan_phase ? host_issue : 1'b1;

  // Form the next cycle's slot in a flop, so the counter multiplexers select
  // from a register. A host cycle follows every scan cycle, and the scan
  // position moves only in scan cycles, so the flop equals the scan position
  // in a scan cycle and the host slot in a host cycle.
  always_ff @(posedge clk)
    if (rst)
      port_slot <= '0;
    else if (!scan_phase)
      port_slot <= request_valid && !request_write && counter_read ? counter_slot : host_slot;
    else
      port_slot <= {scan_group, scan_event};

  assign counter_sum   = (op2_stale ? 48'd0 : op2_word) + 48'(op2_count);
  assign counter_write = op2_valid && op2_scan && !clear_now;

  always_ff @(posedge clk)
    memory_word <= counter_memory[port_slot];

  always_ff @(posedge clk)
    if (counter_write)
      counter_memory[op2_slot] <= counter_sum;

  // A scanner sum that a clear overtakes is dropped, and the word stays stale.
  always_ff @(posedge clk)
    if (rst) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      stale     <= '1;
    end else begin
      op1_valid <= port_valid && !(clear_now && !scan_phase);
      op2_valid <= op1_valid && !(clear_now && op1_scan);
      if (clear_now)
        stale <= '1;
      else if (counter_write)
        stale[op2_slot] <= 1'b0;
    end

  always_ff @(posedge clk) begin
    op1_scan  <= !scan_phase;
    op1_low   <= host_low;
    op1_slot  <= port_slot;
    op1_count <= pending[port_slot[6:4]][port_slot[3:0]];
    op1_stale <= stale[port_slot];
    op2_scan  <= op1_scan;
    op2_low   <= op1_low;
    op2_slot  <= op1_slot;
    op2_count <= op1_count;
    op2_stale <= op1_stale;
    op2_word  <= memory_word;
  end

  // Host counter reads and the latched high words
  logic        host_done;
  logic [31:0] host_word;
  logic [15:0] wide_latch [FACES][2];

  always_ff @(posedge clk)
    if (rst) begin
      host_wait <= 1'b0;
      host_low  <= 1'b0;
      host_slot <= '0;
      host_done <= 1'b0;
      host_word <= '0;
    end else begin
      host_done <= op2_valid && !op2_scan;
      if (op2_valid && !op2_scan)
        host_word <= counter_sum[31:0];
      if (request_valid && !request_write && counter_read) begin
        host_wait <= 1'b1;
        host_low  <= counter_low;
        host_slot <= counter_slot;
      end else if (host_issue) begin
        host_wait <= 1'b0;
      end
    end

  for (genvar face = 0; face < FACES; face++) begin : g_latch
    for (genvar wide = 0; wide < 2; wide++) begin : g_wide
      always_ff @(posedge clk)
        if (rst || clear_now)
          wide_latch[face][wide] <= '0;
        else if (op2_valid && !op2_scan && op2_low && op2_slot == {3'(face), 4'(6 + wide)})
          wide_latch[face][wide] <= counter_sum[47:32];
    end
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
  // Answer every read but a counter's one cycle after the request.
  logic [31:0]      other_read;
  logic             read_valid, read_write, read_snap, read_counter, read_known;
  logic [LOG_W-1:0] log_word_entry;

  assign log_word_entry = log_memory[request_address[8:5]];

  always_ff @(posedge clk)
    if (rst) begin
      read_valid   <= 1'b0;
      read_write   <= 1'b0;
      read_snap    <= 1'b0;
      read_counter <= 1'b0;
      read_known   <= 1'b0;
    end else begin
      read_valid   <= request_valid;
      read_write   <= request_write;
      read_snap    <= in_snap;
      read_counter <= !request_write && counter_read;
      read_known   <= request_write ? request_address == ADDR_CORE_CLEAR
                                    : in_core || in_log || in_face;
    end

  always_ff @(posedge clk) begin
    other_read <= '0;
    if (in_face) begin
      case (face_word)
        4'h7:    other_read <= 32'(wide_latch[face_index][0]);
        4'h9:    other_read <= 32'(wide_latch[face_index][1]);
        4'hE:    other_read <= {29'd0, dropping_seen[face_index], peer_ready_seen[face_index],
                                link_up_seen[face_index]};
        default: ;
      endcase
    end else if (in_log) begin
      case (request_address[4:2])
        3'd0:    other_read <= log_word_entry[LOG_W-1 -: 32];
        3'd1:    other_read <= log_word_entry[16 + FACES*16 + 31 -: 32];
        3'd2:    other_read <= 32'(log_word_entry[16 + FACES*16 + TRAILER_STATUS_W - 1 -: 10]);
        3'd3:    other_read <= 32'(log_word_entry[16 + FACES*16 + TRAILER_STATUS_W +: 20]);
        3'd4:    other_read <= log_word_entry[16 +: 32];
        3'd5:    other_read <= log_word_entry[48 +: 32];
        3'd6:    other_read <= log_word_entry[80 +: 32];
        default: other_read <= {log_filled[request_address[8:5]], 15'd0, log_word_entry[15:0]};
      endcase
    end else begin
      case (core_word)
        6'h00:   other_read <= {31'd0, aligned_seen};
        6'h02:   other_read <= 32'(width_in_use);
        6'h03:   other_read <= 32'(log_head);
        default: ;
      endcase
    end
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
      if (read_valid && !read_snap && !read_counter) begin
        core_bus_response  <= 1'b1;
        core_bus_error     <= !read_known;
        core_bus_read_data <= !read_known || read_write ? 32'd0 : other_read;
      end else if (host_done) begin
        core_bus_response  <= 1'b1;
        core_bus_error     <= 1'b0;
        core_bus_read_data <= host_word;
      end else if (snap_answer) begin
        core_bus_response  <= 1'b1;
        core_bus_error     <= snap_answer_error;
        core_bus_read_data <= snap_answer_data;
      end
    end

endmodule
