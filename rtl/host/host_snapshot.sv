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
  input  logic [10:0] read_address,
  output logic [7:0]  read_data
);

  localparam int RECORDS_MAX = 100;

  // The end record's outcome is taken from its two lowest status bits
  localparam int OUTCOME_LSB = 0;

  typedef enum logic [1:0] {
    IDLE,
    SERIAL,
    HEADER,
    READY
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

  // Datagram buffer
  logic [7:0]  buffer [2048];
  logic        write_enable;
  logic [10:0] write_address;
  logic [7:0]  write_data;

  always_ff @(posedge clk) begin
    if (write_enable) buffer[write_address] <= write_data;
    read_data <= buffer[read_address];
  end

  // Snapshot state
  logic [111:0] record_shift;
  logic [3:0]   byte_left, header_index;
  logic [10:0]  record_address;
  logic [6:0]   fill;
  logic [15:0]  tag, step, sequence_number;
  logic [31:0]  total;
  logic [1:0]   outcome;
  logic         active, end_datagram;
  kind_t        kind;

  assign kind = rec_kind(snap_record);

  always_comb
    case (kind)
      KIND_BEGIN: snap_ready = state == IDLE && armed;
      KIND_END:   snap_ready = state == IDLE && fill == 7'd0;
      default:    snap_ready = state == IDLE;
    endcase

  // header bytes
  always_comb begin
    write_enable  = 1'b0;
    write_address = record_address;
    write_data    = record_shift[111:104];
    if (state == SERIAL) begin
      write_enable = 1'b1;
    end else if (state == HEADER) begin
      write_enable  = 1'b1;
      write_address = 11'(header_index);
      case (header_index)
        4'd0:    write_data = end_datagram ? 8'h87 : 8'h86;
        4'd1:    write_data = end_datagram ? 8'(outcome) : 8'h00;
        4'd2:    write_data = tag[15:8];
        4'd3:    write_data = tag[7:0];
        4'd5:    write_data = end_datagram ? 8'h00 : 8'(fill);
        4'd6:    write_data = sequence_number[15:8];
        4'd7:    write_data = sequence_number[7:0];
        4'd8:    write_data = step[15:8];
        4'd9:    write_data = step[7:0];
        4'd12:   write_data = end_datagram ? total[31:24] : 8'h00;
        4'd13:   write_data = end_datagram ? total[23:16] : 8'h00;
        4'd14:   write_data = end_datagram ? total[15:8]  : 8'h00;
        4'd15:   write_data = end_datagram ? total[7:0]   : 8'h00;
        default: write_data = 8'h00;
      endcase
    end
  end

  assign datagram_length = record_address;

  always_ff @(posedge clk)
    if (rst) begin
      state              <= IDLE;
      armed              <= 1'b0;
      arm_acknowledge    <= 1'b0;
      pending_mac        <= '0;
      pending_ip         <= '0;
      pending_source_ip  <= '0;
      pending_port       <= '0;
      pending_tag        <= '0;
      datagram_valid     <= 1'b0;
      datagram_mac       <= '0;
      datagram_ip        <= '0;
      datagram_port      <= '0;
      datagram_source_ip <= '0;
      record_shift       <= '0;
      byte_left          <= '0;
      header_index       <= '0;
      record_address     <= 11'd16;
      fill               <= '0;
      tag                <= '0;
      step               <= '0;
      sequence_number    <= '0;
      total              <= '0;
      outcome            <= '0;
      active             <= 1'b0;
      end_datagram       <= 1'b0;
    end else begin
      // take a destination
      if (arm_seen && !arm_acknowledge) begin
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

      case (state)
        IDLE:
          if (snap_valid && snap_ready) begin
            case (kind)
              KIND_BEGIN: begin
                datagram_mac       <= pending_mac;
                datagram_ip        <= pending_ip;
                datagram_port      <= pending_port;
                datagram_source_ip <= pending_source_ip;
                tag                <= pending_tag;
                armed              <= arm_seen && !arm_acknowledge;
                step               <= rec_step(snap_record);
                sequence_number    <= '0;
                total              <= '0;
                active             <= 1'b1;
              end
              KIND_ATOM:
                if (active) begin
                  record_shift <= 112'(snap_record);
                  byte_left    <= 4'd14;
                  state        <= SERIAL;
                end
              KIND_END:
                if (active) begin
                  outcome      <= snap_record[OUTCOME_LSB +: 2];
                  end_datagram <= 1'b1;
                  header_index <= '0;
                  state        <= HEADER;
                end
              default: ;
            endcase
          end else if (snap_valid && kind == KIND_END && fill != 7'd0) begin
            // close the records so far before the end datagram
            end_datagram <= 1'b0;
            header_index <= '0;
            state        <= HEADER;
          end

        // one byte a cycle into the buffer
        SERIAL: begin
          record_shift   <= record_shift << 8;
          record_address <= record_address + 1'b1;
          byte_left      <= byte_left - 1'b1;
          if (byte_left == 4'd1) begin
            fill  <= fill + 1'b1;
            total <= total + 1'b1;
            if (fill == 7'(RECORDS_MAX - 1)) begin
              end_datagram <= 1'b0;
              header_index <= '0;
              state        <= HEADER;
            end else begin
              state <= IDLE;
            end
          end
        end

        HEADER: begin
          header_index <= header_index + 1'b1;
          if (header_index == 4'd15) begin
            datagram_valid <= 1'b1;
            state          <= READY;
          end
        end

        READY:
          if (datagram_done) begin
            datagram_valid  <= 1'b0;
            sequence_number <= sequence_number + 1'b1;
            fill            <= '0;
            record_address  <= 11'd16;
            if (end_datagram) active <= 1'b0;
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

endmodule
