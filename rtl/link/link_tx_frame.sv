// Link transmit framer

module link_tx_frame (
  input  logic            clk,
  input  logic            rst,

  // training
  input  logic            frame_mode,
  input  logic [3:0]      pattern_word,

  // next frame, header valid the cycle after frame_start
  output logic            frame_start,
  output logic            frame_start_soon,
  output logic            frame_near_end,
  input  logic [31:0]     header,
  input  logic [2:0]      slot,

  // replay buffer read, two cycles latency
  output logic [7:0]      replay_address,
  input  logic [35:0]     replay_data,

  // lanes 0 and 1, then the clock pair
  output logic [2:0][3:0] tx_word
);

  localparam logic [15:0] SYNC      = 16'hB82D;
  localparam logic [3:0]  TYPE_DATA = 4'h3;

  typedef enum logic [2:0] { WAIT, SYNC0, SYNC1, HEAD, BODY, CHECK } phase_t;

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

  phase_t      phase;
  logic [1:0]  byte_index;
  logic [3:0]  frame_type;
  logic [2:0]  slot_hold;
  logic [3:0]  records;
  logic [7:0]  body_left;
  logic [7:0]  beat, beat_out;
  logic [31:0] crc, crc_next;
  logic        in_body;

  link_crc u_crc (.crc(crc), .data(beat_out), .next(crc_next));

  // Frame beats. A frame starts one cycle after frame mode begins, so that
  // frame_start comes from a flop like every other step.
  assign frame_near_end = phase == CHECK;
  assign frame_start_soon = frame_mode && (phase == WAIT || (phase == CHECK && byte_index == 2'd3));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= WAIT;
      byte_index <= '0;
      body_left <= '0;
      frame_start <= 1'b0;
      in_body <= 1'b0;
    end else if (!frame_mode) begin
      phase <= WAIT;
      frame_start <= 1'b0;
      in_body <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      case (phase)
        WAIT: begin
          phase <= SYNC0;
          frame_start <= 1'b1;
        end
        SYNC0: phase <= SYNC1;
        SYNC1: begin
          phase <= HEAD;
          byte_index <= '0;
        end
        HEAD: begin
          byte_index <= byte_index + 2'd1;
          if (byte_index == 2'd3) begin
            byte_index <= '0;
            if (frame_type == TYPE_DATA && records != 4'd0) phase <= BODY;
            else                                            phase <= CHECK;
            in_body <= frame_type == TYPE_DATA && records != 4'd0;
            body_left <= body_beats(records);
          end
        end
        BODY: begin
          body_left <= body_left - 8'd1;
          if (body_left == 8'd1) begin
            phase <= CHECK;
            in_body <= 1'b0;
          end
        end
        CHECK: begin
          byte_index <= byte_index + 2'd1;
          if (byte_index == 2'd3) begin
            phase <= SYNC0;
            frame_start <= 1'b1;
          end
        end
        default: phase <= WAIT;
      endcase
    end

  // The header comes one cycle after frame_start
  // The load and the first fetch are enabled by a flop set in SYNC0, the
  // step before SYNC1. The record count is taken as it is, because every
  // header other than DATA carries a count of zero.
  logic at_sync1;

  always_ff @(posedge clk or posedge rst)
    if (rst) at_sync1 <= 1'b0;
    else     at_sync1 <= frame_mode && phase == SYNC0;

  always_ff @(posedge clk)
    if (at_sync1) begin
      frame_type <= header[31:28];
      slot_hold <= slot;
      records <= header[27:24];
    end

  // Prefetch records from the replay buffer, a third at a time. A word
  // arrives two cycles after its address, from the RAM's output register.
  // Reads start in SYNC1 so that the first record is ready for the first
  // body beat.
  logic [3:0]   fetch_record;
  logic [1:0]   fetch_third;
  logic         fetching, start_fetch, issue;
  logic [1:0]   read_third, arrive_third;
  logic         reading, arrive;
  logic [107:0] next_record;
  logic         next_full;
  logic         take;

  assign start_fetch = at_sync1 && header[31:28] == TYPE_DATA;
  assign issue = fetching || start_fetch;
  assign replay_address = {at_sync1 ? slot : slot_hold, fetch_record[2:0], fetch_third};

  always_ff @(posedge clk)
    if (frame_start) begin
      fetch_record <= '0;
      fetch_third <= '0;
      fetching <= 1'b0;
      reading <= 1'b0;
      arrive <= 1'b0;
    end else begin
      reading <= issue;
      read_third <= fetch_third;
      arrive <= reading;
      arrive_third <= read_third;
      if (issue) begin
        fetch_third <= fetch_third + 2'd1;
        fetching <= 1'b1;
        if (fetch_third == 2'd2) begin
          fetch_third <= '0;
          fetching <= 1'b0;
        end
      end else if (!next_full && !reading && !arrive && fetch_record != records
                   && phase != SYNC0 && phase != SYNC1 && phase != WAIT) begin
        fetching <= 1'b1;
      end

      if (arrive) begin
        case (arrive_third)
          2'd0:    next_record[107:72] <= replay_data;
          2'd1:    next_record[71:36] <= replay_data;
          default: next_record[35:0] <= replay_data;
        endcase
        if (arrive_third == 2'd2)
          fetch_record <= fetch_record + 4'd1;
      end
    end

  // Keep next_full a plain flop behind its own LUT. With the clear and the
  // enable of the fetch block it had a control set of its own, shared by no
  // other flop, and the whole-device placer put it up to 89 tiles away from
  // the framer that reads it.
  always_ff @(posedge clk)
    next_full <= !frame_start && !take && (next_full || (arrive && arrive_third == 2'd2));

  // Gear records into beats, nibble by nibble. The count's two low cases
  // are kept as flops beside it, so the 108-bit shift is steered from flops.
  logic [107:0] shift;
  logic [4:0]   nibbles, nibbles_next;
  logic         nibble_zero, nibble_one, zero_next, one_next;
  logic [7:0]   body_beat;

  always_comb begin
    take = 1'b0;
    body_beat = shift[107:100];
    if (in_body && (nibble_zero || nibble_one)) begin
      if (nibble_one)
        body_beat = {shift[107:104], next_full ? next_record[107:104] : 4'h0};
      else
        body_beat = next_record[107:100];
      take = next_full;
    end
  end

  always_comb
    if (frame_start)
      nibbles_next = '0;
    else if (!in_body)
      nibbles_next = nibbles;
    else if (!nibble_zero && !nibble_one)
      nibbles_next = nibbles - 5'd2;
    else if (nibble_one)
      nibbles_next = next_full ? 5'd26 : 5'd0;
    else
      nibbles_next = 5'd25;

  // Decode the two low counts from the count before the step, so that the
  // decode does not wait for the subtraction
  always_comb
    if (frame_start) begin
      zero_next = 1'b1;
      one_next = 1'b0;
    end else if (!in_body) begin
      zero_next = nibble_zero;
      one_next = nibble_one;
    end else if (!nibble_zero && !nibble_one) begin
      zero_next = nibbles == 5'd2;
      one_next = nibbles == 5'd3;
    end else begin
      zero_next = nibble_one && !next_full;
      one_next = 1'b0;
    end

  always_ff @(posedge clk) begin
    nibbles <= nibbles_next;
    nibble_zero <= zero_next;
    nibble_one <= one_next;

    // Fill the low end with bits that are never sent rather than zeros,
    // so the 104 low flops need no clear decoded from the count
    if (in_body) begin
      if (!nibble_zero && !nibble_one)
        shift <= {shift[99:0], shift[107:100]};
      else if (nibble_one)
        shift <= {next_record[103:0], next_record[107:104]};
      else
        shift <= {next_record[99:0], next_record[107:100]};
    end
  end

  // Pick the beat
  logic [31:0] header_shift;

  always_comb
    case (phase)
      HEAD:    beat = header_shift[31:24];
      BODY:    beat = body_beat;
      SYNC1:   beat = SYNC[7:0];
      default: beat = SYNC[15:8];
    endcase

  // Rotate the header rather than fill it with zeros, which would need a
  // clear of the low byte decoded from the phase
  always_ff @(posedge clk)
    if (phase == SYNC1)
      header_shift <= header;
    else
      header_shift <= {header_shift[23:0], header_shift[31:24]};

  // Keep the CRC a cycle behind the beats and put it in at the output
  // The steps are decoded from the phase into flops, a cycle behind it like
  // the beat, so the 32 CRC flops are steered from flops.
  logic crc_start, crc_step, crc_out;

  always_ff @(posedge clk) begin
    beat_out <= beat;
    crc_start <= phase == SYNC1;
    crc_step <= phase == HEAD || phase == BODY;
    crc_out <= phase == CHECK;

    if (crc_start)
      crc <= '1;
    else if (crc_step)
      crc <= crc_next;
    else if (crc_out)
      crc <= {crc[23:0], crc[31:24]};
  end

  // Drive the lanes, the clock pair always sends 1010
  logic [7:0] line_beat;

  assign line_beat = crc_out ? ~crc[31:24] : beat_out;

  always_ff @(posedge clk)
    if (!frame_mode)
      tx_word <= {4'b1010, pattern_word, pattern_word};
    else
      tx_word <= {4'b1010, line_beat[3:0], line_beat[7:4]};

endmodule
