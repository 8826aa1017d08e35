// RGMII receive MAC

module host_mac_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] node_mac,

  // pins as captured on both edges
  input  logic [3:0]  rise_data,
  input  logic [3:0]  fall_data,
  input  logic        rise_ctl,
  input  logic        fall_ctl,

  // frame FIFO write side
  output logic        fifo_valid,
  output logic [7:0]  fifo_data,
  output logic        fifo_commit,
  output logic [15:0] fifo_length,
  output logic        fifo_abort,
  output logic        fifo_start,
  input  logic        fifo_overflow,

  // frame outcomes, one pulse per frame at most
  output logic        event_received,
  output logic        event_bad_fcs,
  output logic        event_runt,
  output logic        event_long,
  output logic        event_fifo_drop
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1518;

  // Assemble the byte
  // The rising edge carries bits 3:0 and RX_DV, the falling edge bits 7:4
  // and RX_DV xor RX_ER.
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  always_ff @(posedge clk) begin
    rx_byte <= {fall_data, rise_data};
    rx_dv   <= rise_ctl;
    rx_er   <= rise_ctl ^ fall_ctl;
  end

  // Frame state
  typedef enum logic [2:0] {
    RESUME,
    WAIT_IDLE,
    PREAMBLE,
    FRAME,
    CLOSE
  } state_t;

  state_t      state;
  logic [31:0] crc, crc_next;
  logic [10:0] count;
  logic        too_long, long_enough, had_error, to_node, to_broadcast;
  logic        frame_end, crc_good, sfd;
  logic [1:0]  preamble_run;

  logic        in_frame, count_full, address_byte;

  host_crc_step crc_step (.crc(crc), .data(rx_byte), .next(crc_next));

  assign in_frame     = state == FRAME;
  assign count_full   = count == 11'(MAX_FRAME);
  assign address_byte = rx_dv && count < 11'd6;

  // The frame is judged in the cycle after RX_DV falls, from registered
  // checks, and a new preamble is looked for only after that.
  assign frame_end = state == CLOSE;

  // After a reset the MAC hunts for a preamble without waiting for a gap,
  // because the next frame may start in the first cycle after the release,
  // behind bytes of a cut frame still in the capture registers. It then
  // needs two 0x55 bytes before the SFD, and the FCS rejects a cut frame's
  // tail that happens to hold the pattern.
  assign sfd = rx_dv && rx_byte == 8'hD5
               && (state == PREAMBLE || (state == RESUME && preamble_run == 2'd2));

  always_ff @(posedge clk)
    if (rst) begin
      state        <= RESUME;
      preamble_run <= '0;
      crc          <= '1;
      crc_good     <= 1'b0;
      count        <= '0;
      too_long     <= 1'b0;
      long_enough  <= 1'b0;
      had_error    <= 1'b0;
      to_node      <= 1'b1;
      to_broadcast <= 1'b1;
    end else begin
      // count preamble bytes in a row, up to two
      preamble_run <= {preamble_run != 2'd0, preamble_run == 2'd0} & {2{rx_dv && rx_byte == 8'h55}};

      case (state)
        // hunt through whatever follows a reset
        RESUME:
          if (!rx_dv) state <= PREAMBLE;
          else if (sfd) state <= FRAME;

        // wait for the gap, so a frame is never entered in its middle
        WAIT_IDLE:
          if (!rx_dv) state <= PREAMBLE;

        // preamble bytes, then the SFD
        PREAMBLE:
          if (rx_dv) begin
            if (sfd) state <= FRAME;
            else if (rx_byte != 8'h55) state <= WAIT_IDLE;
          end

        // frame bytes until RX_DV falls
        FRAME:
          if (!rx_dv) state <= CLOSE;

        CLOSE: state <= PREAMBLE;

        default: state <= WAIT_IDLE;
      endcase

      // Check the frame as it passes, and start afresh outside it
      // Outside a frame the checks are forced with masks, not cleared in a
      // branch, so that the state decode does not become the LSR of these
      // 48 flops.
      crc          <= (rx_dv ? crc_next : crc) | {32{!in_frame}};
      count        <= (count_full || !rx_dv ? count : count + 1'b1) & {11{in_frame}};
      long_enough  <= in_frame && (long_enough || (rx_dv && count == 11'(MIN_FRAME - 1)));
      too_long     <= in_frame && (too_long || (rx_dv && count_full));
      had_error    <= in_frame && (had_error || (rx_dv && rx_er));
      to_node      <= !in_frame || (to_node && !(address_byte && rx_byte != node_mac[8 * (5 - count[2:0]) +: 8]));
      to_broadcast <= !in_frame || (to_broadcast && !(address_byte && rx_byte != 8'hFF));

      crc_good <= crc == 32'hDEBB20E3;
    end

  // Write the frame into the FIFO
  // Writing stops at the long limit, and the FIFO keeps the FCS bytes after
  // the length it is given.
  logic good_frame, addressed;

  assign fifo_start  = sfd;
  assign fifo_valid  = state == FRAME && rx_dv && !too_long;
  assign fifo_data   = rx_byte;
  assign fifo_length = 16'(count - 11'd4);

  assign good_frame  = !had_error && !too_long && long_enough && crc_good;
  assign addressed   = to_node || to_broadcast;
  assign fifo_commit = frame_end && good_frame && addressed && !fifo_overflow;
  assign fifo_abort  = frame_end && !fifo_commit;

  // Count the outcome
  // Runt and long come first, then RX_ER and the FCS, so a short fragment
  // is a runt whatever its FCS.
  always_ff @(posedge clk)
    if (rst) begin
      event_received  <= 1'b0;
      event_bad_fcs   <= 1'b0;
      event_runt      <= 1'b0;
      event_long      <= 1'b0;
      event_fifo_drop <= 1'b0;
    end else begin
      event_runt      <= frame_end && !long_enough;
      event_long      <= frame_end && too_long;
      event_bad_fcs   <= frame_end && long_enough && !too_long
                         && (had_error || !crc_good);
      event_fifo_drop <= frame_end && good_frame && addressed && fifo_overflow;
      event_received  <= fifo_commit;
    end

endmodule
