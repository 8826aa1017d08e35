// Link receive deframer

module link_rx_frame #(
  parameter int FRAMING_TIMEOUT = 1200
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         aligned,
  input  logic         frame_mode,
  input  logic [7:0]   beat,

  // records as they arrive, before the CRC is known
  output logic         record_valid,
  output logic         record_last,
  output logic [107:0] record,

  // end of every frame
  output logic         frame_end,
  output logic         frame_ok,
  output logic [31:0]  header,

  output logic         framing_lost
);

  localparam logic [15:0] SYNC      = 16'hB82D;
  localparam logic [3:0]  TYPE_DATA = 4'h3;
  localparam logic [3:0]  TYPE_IDLE = 4'h5;
  localparam logic [3:0]  TYPE_TS1  = 4'h6;
  localparam logic [3:0]  TYPE_TS2  = 4'h9;
  localparam logic [3:0]  TYPE_FILL = 4'hA;

  typedef enum logic [2:0] { HUNT, SYNC1, HEAD, BODY, CHECK, NEXT } phase_t;

  // Body beats of 27 nibbles a record, rounded up
  function automatic logic [7:0] body_beats(input logic [3:0] count);
    case (count)
      4'd1:    return 8'd14;
      4'd2:    return 8'd27;
      4'd3:    return 8'd41;
      4'd4:    return 8'd54;
      4'd5:    return 8'd68;
      4'd6:    return 8'd81;
      4'd7:    return 8'd95;
      4'd8:    return 8'd108;
      default: return 8'd0;
    endcase
  endfunction

  // Take the beat into a flop beside the framer, so that the route from the
  // training block has a cycle to itself. Framing then runs a cycle behind
  // the aligned flag, which only delays the first hunt.
  logic [7:0] rx_beat;

  always_ff @(posedge clk)
    rx_beat <= beat;

  phase_t      phase;
  logic [1:0]  byte_index;
  logic [7:0]  body_left;
  logic [31:0] crc;
  logic [15:0] received_crc;
  logic        crc_high_ok;
  logic        header_valid;
  logic [3:0]  records;

  // The CRC runs a cycle behind the beats. It is linear, so the beat's term
  // is formed from the beat into a flop and the register's own term is
  // added a cycle later, which halves the logic in front of the register.
  // The last body beat is in by the first CRC beat, long before the check.
  logic [31:0] crc_data, crc_shift, data_term;
  logic        crc_start, crc_step;

  link_crc u_crc_data  (.crc('0),  .data(rx_beat), .next(data_term));
  link_crc u_crc_shift (.crc(crc), .data(8'h00), .next(crc_shift));

  // Check a header as its last byte arrives
  logic [31:0] header_next;
  assign header_next = {header[23:0], rx_beat};

  always_comb begin
    case (header_next[31:28])
      TYPE_DATA:                               header_valid = header_next[27:24] != 4'd0 && header_next[27:24] <= 4'd8;
      TYPE_IDLE, TYPE_TS1, TYPE_TS2, TYPE_FILL: header_valid = header_next[27:24] == 4'd0;
      default:                                 header_valid = 1'b0;
    endcase
  end

  // Follow the frame
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= HUNT;
      byte_index <= '0;
      body_left <= '0;
      frame_end <= 1'b0;
      frame_ok <= 1'b0;
      records <= '0;
    end else begin
      frame_end <= 1'b0;
      if (!aligned) begin
        phase <= HUNT;
      end else begin
        case (phase)
          HUNT, NEXT:
            if (rx_beat == SYNC[15:8]) phase <= SYNC1;
            else                    phase <= HUNT;
          SYNC1:
            if (rx_beat == SYNC[7:0]) begin
              phase <= HEAD;
              byte_index <= '0;
            end else begin
              if (rx_beat == SYNC[15:8]) phase <= SYNC1;
              else                    phase <= HUNT;
            end
          HEAD: begin
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              byte_index <= '0;
              records <= (header_next[31:28] == TYPE_DATA) ? header_next[27:24] : 4'd0;
              body_left <= body_beats(header_next[27:24]);
              if (!header_valid)
                phase <= HUNT;
              else if (header_next[31:28] == TYPE_DATA)
                phase <= BODY;
              else
                phase <= CHECK;
            end
          end
          BODY: begin
            body_left <= body_left - 8'd1;
            if (body_left == 8'd1) phase <= CHECK;
          end
          CHECK: begin
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              phase <= NEXT;
              frame_end <= 1'b1;
              frame_ok <= crc_high_ok && rx_beat == ~crc[7:0];
            end
          end
          default: phase <= HUNT;
        endcase
      end
    end

  // Shift in the header and the received CRC, and compare its first three
  // bytes a beat ahead of the last
  always_ff @(posedge clk) begin
    if (phase == HEAD)  header <= header_next;
    if (phase == CHECK) received_crc <= {received_crc[7:0], rx_beat};
    crc_high_ok <= {received_crc, rx_beat} == ~crc[31:8];
  end

  always_ff @(posedge clk) begin
    crc_data <= data_term;
    crc_start <= phase == SYNC1;
    crc_step <= phase == HEAD || phase == BODY;
    if (crc_start)
      crc <= '1;
    else if (crc_step)
      crc <= crc_shift ^ crc_data;
  end

  // Count nibbles of the record being gathered
  // in_body and the take flags are flops set a cycle ahead, so the count's
  // clear and load come from flops. in_body repeats the phase's entries to
  // and exits from BODY. A count of 26 or 25 is reached only by a step of
  // two from 24 or 23 in BODY, and BODY lasts while aligned and before the
  // last body beat.
  logic [4:0] nibbles;
  logic       in_body, take_even, take_odd, body_stays;

  assign body_stays = in_body && aligned && body_left != 8'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_body <= 1'b0;
      take_even <= 1'b0;
      take_odd <= 1'b0;
    end else begin
      in_body <= body_stays || (phase == HEAD && aligned && byte_index == 2'd3 && header_valid
                                && header_next[31:28] == TYPE_DATA);
      take_even <= body_stays && nibbles == 5'd24;
      take_odd <= body_stays && nibbles == 5'd23;
    end

  // Write the low bit as a plain flop behind its own LUT. As a branch of the
  // count it was a lone flop with its own clear and enable, and the
  // whole-device placer put it up to 78 rows from the take flags it feeds.
  always_ff @(posedge clk) begin
    if (!in_body || take_even || take_odd) nibbles[4:1] <= '0;
    else                                   nibbles[4:1] <= nibbles[4:1] + 4'd1;
    nibbles[0] <= in_body && (take_even || (nibbles[0] && !take_odd));
  end

  // Gear beats into records
  // The record path runs a cycle behind the frame state, from flops only,
  // and its wide registers have no reset and no enable. They can then be
  // placed next to the receive FIFO, away from the frame state, without a
  // decode in the same cycle as the long route. gather shifts in every
  // beat, and a record takes its last 13 beats and a nibble of the next.
  logic         record_take, record_odd;
  logic [7:0]   beat_late;
  logic [103:0] gather;
  logic [3:0]   record_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_take <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      record_take <= take_even || take_odd;
      record_valid <= record_take;
    end

  always_ff @(posedge clk) begin
    record_odd <= take_odd;
    beat_late <= rx_beat;
    gather <= {gather[95:0], beat_late};
    record <= record_odd ? {gather[99:0], beat_late} : {gather, beat_late[7:4]};
  end

  // Count records of the frame for the last flag
  always_ff @(posedge clk)
    if (phase != BODY && phase != CHECK) record_count <= '0;
    else if (record_valid)               record_count <= record_count + 4'd1;

  // Declare framing lost after a long time without a good frame
  logic [10:0] quiet;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quiet <= '0;
      framing_lost <= 1'b0;
    end else if (!frame_mode || (frame_end && frame_ok)) begin
      quiet <= '0;
      framing_lost <= 1'b0;
    end else if (quiet == 11'(FRAMING_TIMEOUT)) begin
      framing_lost <= 1'b1;
    end else begin
      quiet <= quiet + 11'd1;
    end

  assign record_last = record_count + 4'd1 == records;

endmodule
