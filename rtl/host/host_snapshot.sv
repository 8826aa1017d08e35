// Snapshot datagram packer

module host_snapshot
  import halo_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // snapshot stream
  input  logic        snap_valid,
  input  record_t     snap_record,
  output logic        snap_ready,

  // destination from ctrl, held while arm_request is high
  input  logic        arm_request,
  output logic        arm_acknowledge,
  input  logic [47:0] arm_mac,
  input  logic [31:0] arm_ip,
  input  logic [15:0] arm_port,
  input  logic [15:0] arm_tag,
  input  logic [31:0] arm_source_ip,

  // datagram to the transmitter, held until datagram_done
  output logic        datagram_valid,
  input  logic        datagram_done,
  output logic [47:0] datagram_mac,
  output logic [31:0] datagram_ip,
  output logic [15:0] datagram_port,
  output logic [31:0] datagram_source_ip,
  output logic [10:0] datagram_length,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  localparam int RECORDS_MAX = 100;

  // The end record's outcome is taken from its two lowest status bits
  localparam int OUTCOME_LSB = 0;

  typedef enum logic [2:0] {
    IDLE,
    SERIAL,
    FLUSH,
    HEADER,
    HANDOVER
  } state_t;

  state_t state;

  // Destination hand-over
  // The destination waits in the pending copy until a snapshot's begin
  // record takes it, so a snapshot that starts late still goes to its own
  // requester.
  logic        arm_seen, armed;
  logic [47:0] pending_mac;
  logic [31:0] pending_ip, pending_source_ip;
  logic [15:0] pending_port, pending_tag;

  sync_bit arm_sync (.clk(clk), .d(arm_request), .q(arm_seen));

  // Datagram buffers, one 32-bit word for every four bytes
  // One buffer fills while the transmitter sends the other. The write port
  // is registered, because the word choice is several levels deep. The
  // transmitter reads a datagram only many cycles after datagram_valid
  // rises, so the late last write is never missed.
  logic        write_enable, buffer_enable, fill_select, buffer_select, send_select;
  logic [8:0]  write_address, buffer_address;
  logic [31:0] write_data, buffer_data;
  logic [31:0] read_data_even, read_data_odd;

  always_ff @(posedge clk) begin
    buffer_enable  <= write_enable;
    buffer_select  <= fill_select;
    buffer_address <= write_address;
    buffer_data    <= write_data;
  end

  host_word_ram u_buffer_even (
    .write_clk     (clk),
    .write_enable  (buffer_enable && !buffer_select),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .read_clk      (clk),
    .read_address  (read_address),
    .read_data     (read_data_even)
  );

  host_word_ram u_buffer_odd (
    .write_clk     (clk),
    .write_enable  (buffer_enable && buffer_select),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .read_clk      (clk),
    .read_address  (read_address),
    .read_data     (read_data_odd)
  );

  assign read_data = send_select ? read_data_odd : read_data_even;

  // Snapshot state
  logic [111:0] record_shift;
  logic [23:0]  word_shift;
  logic [3:0]   byte_left;
  logic [1:0]   header_index;
  logic [10:0]  record_address;
  logic [6:0]   fill;
  logic [15:0]  tag, step, sequence_number;
  logic [31:0]  total;
  logic [1:0]   outcome;
  logic         active, end_datagram, end_sent, fill_empty, copy_pending, resume, restart;
  logic [6:0]   send_fill;

  // Snapshot kept through a reset
  // The open flag and the counts of datagrams that have left whole have no
  // reset, nor have the destination, tag and step, so that a snapshot cut
  // by an rgmii_tx reset still gets its end datagram, with outcome 2.
  /* verilator lint_off PROCASSINIT */
  logic         open = 1'b0;
  logic [31:0]  sent_total = '0;
  logic [15:0]  sent_sequence = '0;
  /* verilator lint_on PROCASSINIT */

  // Snapshot cut by a reset
  assign restart = resume && open;

  // Input register
  // A record waits here with its kind decoded, so the stream's ready is a
  // register and the packer decides from registers only.
  record_t held_record;
  logic    held_valid, held_begin, held_atom, held_end, take;
  kind_t   kind;

  assign kind       = rec_kind(snap_record);
  assign snap_ready = !held_valid && !rst;

  // Take a record
  // A begin record waits until the last datagram before it has been sent,
  // because the destination registers feed the transmitter directly.
  always_comb begin
    take = 1'b0;
    if (state == IDLE && held_valid) begin
      if (held_begin)     take = armed && !datagram_valid;
      else if (held_end)  take = fill_empty;
      else                take = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      held_valid  <= 1'b0;
      held_record <= '0;
      held_begin  <= 1'b0;
      held_atom   <= 1'b0;
      held_end    <= 1'b0;
    end else if (!held_valid) begin
      held_valid  <= snap_valid;
      held_record <= snap_record;
      held_begin  <= kind == KIND_BEGIN;
      held_atom   <= kind == KIND_ATOM;
      held_end    <= kind == KIND_END;
    end else if (take) begin
      held_valid <= 1'b0;
    end

  // Buffer writes
  // Records follow the 16-byte header without gaps, so a word is written
  // after every fourth byte and the last part word when the datagram closes.
  // The enable and the address are sums of masked terms, not a case with
  // constant values, so that synthesis does not make the state decode the
  // LSR of buffer_enable and buffer_address.
  assign write_enable  = (state == SERIAL && record_address[1:0] == 2'd3)
                         || (state == FLUSH && record_address[1:0] != 2'd0) || state == HEADER;
  assign write_address = (record_address[10:2] & {9{state != HEADER}}) | (9'(header_index) & {9{state == HEADER}});

  always_comb begin
    write_data = {word_shift, record_shift[111:104]};
    case (state)
      FLUSH: begin
        case (record_address[1:0])
          2'd1:    write_data = {word_shift[7:0], 24'h0};
          2'd2:    write_data = {word_shift[15:0], 16'h0};
          default: write_data = {word_shift, 8'h0};
        endcase
      end
      HEADER:
        case (header_index)
          2'd0:    write_data = {end_datagram ? 8'h91 : 8'h90, end_datagram ? 8'(outcome) : 8'h00, tag};
          2'd1:    write_data = {end_datagram ? 16'h0 : 16'(fill), sequence_number};
          2'd2:    write_data = {step, 16'h0};
          default: write_data = end_datagram ? total : 32'h0;
        endcase
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (rst) begin
      state              <= IDLE;
      armed              <= 1'b0;
      copy_pending       <= 1'b0;
      arm_acknowledge    <= 1'b0;
      pending_mac        <= '0;
      pending_ip         <= '0;
      pending_source_ip  <= '0;
      pending_port       <= '0;
      pending_tag        <= '0;
      datagram_valid     <= 1'b0;
      datagram_length    <= '0;
      fill_select        <= 1'b0;
      send_select        <= 1'b0;
      record_shift       <= '0;
      word_shift         <= '0;
      byte_left          <= '0;
      header_index       <= '0;
      record_address     <= 11'd16;
      fill               <= '0;
      fill_empty         <= 1'b1;
      sequence_number    <= '0;
      total              <= '0;
      outcome            <= '0;
      active             <= 1'b0;
      end_datagram       <= 1'b0;
      end_sent           <= 1'b0;
      send_fill          <= '0;
      resume             <= 1'b1;
    end else begin
      // Load the record outside SERIAL, so the load needs no decision
      // The register rotates instead of shifting in zeros, and its top four
      // bits are masked, so that no constant load becomes an LSR driven by
      // the state. A rotated byte would reach the top only after the
      // fourteenth write.
      record_shift[111:108] <= record_shift[103:100] & {4{state == SERIAL}};
      if (state == SERIAL) record_shift[107:0] <= {record_shift[99:0], record_shift[111:104]};
      else                 record_shift[107:0] <= held_record;

      // Take a destination, but not while a begin record is about to use
      // the pending one or is copying it, so the copy needs no decision
      copy_pending <= take && held_begin;
      if (copy_pending) begin
        open               <= 1'b1;
        datagram_mac       <= pending_mac;
        datagram_ip        <= pending_ip;
        datagram_port      <= pending_port;
        datagram_source_ip <= pending_source_ip;
        tag                <= pending_tag;
      end

      if (arm_seen && !arm_acknowledge && !copy_pending && !(held_valid && held_begin && armed)) begin
        pending_mac       <= arm_mac;
        pending_ip        <= arm_ip;
        pending_port      <= arm_port;
        pending_tag       <= arm_tag;
        pending_source_ip <= arm_source_ip;
        armed             <= 1'b1;
        arm_acknowledge   <= 1'b1;
      end else if (!arm_seen) begin
        arm_acknowledge <= 1'b0;
      end

      // free the send slot and count what has left whole
      // The counts start again after each end datagram, because the next
      // begin record waits for it to leave.
      // The counts are cleared with a mask, so that end_sent does not drive
      // the LSR of all 48 count flops.
      if (datagram_done) begin
        datagram_valid <= 1'b0;
        if (end_sent) open <= 1'b0;
        sent_total    <= (sent_total + 32'(send_fill)) & {32{!end_sent}};
        sent_sequence <= (sent_sequence + 1'b1) & {16{!end_sent}};
      end

      // An end record taken with no records waiting gives the end
      // datagram, and one that waits closes the data datagram first.
      if (state == IDLE)
        end_datagram <= fill_empty;
      if (state == IDLE || restart)
        outcome <= {held_record[OUTCOME_LSB + 1] || restart, held_record[OUTCOME_LSB] && !restart};
      if (state == FLUSH) header_index <= '0;

      case (state)
        IDLE:
          if (take) begin
            if (held_begin) begin
              armed              <= 1'b0;
              step               <= rec_step(held_record);
              sequence_number    <= '0;
              total              <= '0;
              active             <= 1'b1;
            end else if (held_atom && active) begin
              byte_left    <= 4'd14;
              state        <= SERIAL;
            end else if (held_end && active) begin
              state <= FLUSH;
            end
          end else if (held_valid && held_end && !fill_empty) begin
            // close the records so far before the end datagram
            state <= FLUSH;
          end

        // one byte a cycle into the buffer
        SERIAL: begin
          word_shift     <= {word_shift[15:0], record_shift[111:104]};
          record_address <= record_address + 1'b1;
          byte_left      <= byte_left - 1'b1;
          if (byte_left == 4'd1) begin
            fill       <= fill + 1'b1;
            fill_empty <= 1'b0;
            total      <= total + 1'b1;
            if (fill == 7'(RECORDS_MAX - 1)) begin
              end_datagram <= 1'b0;
              state        <= FLUSH;
            end else begin
              state <= IDLE;
            end
          end
        end

        FLUSH: state <= HEADER;

        HEADER: begin
          header_index <= header_index + 1'b1;
          if (header_index == 2'd3) state <= HANDOVER;
        end

        // offer the closed buffer once the other one has been sent
        HANDOVER:
          if (!datagram_valid) begin
            datagram_valid  <= 1'b1;
            datagram_length <= record_address;
            send_fill       <= fill;
            end_sent        <= end_datagram;
            send_select     <= fill_select;
            fill_select     <= !fill_select;
            sequence_number <= sequence_number + 1'b1;
            fill            <= '0;
            fill_empty      <= 1'b1;
            record_address  <= 11'd16;
            if (end_datagram) active <= 1'b0;
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase

      // End a snapshot cut by a reset. Nothing is taken in the first cycle
      // after a reset, because the input register is empty.
      resume <= 1'b0;
      if (restart) begin
        end_datagram    <= 1'b1;
        total           <= sent_total;
        sequence_number <= sent_sequence;
        state           <= FLUSH;
      end
    end

endmodule
