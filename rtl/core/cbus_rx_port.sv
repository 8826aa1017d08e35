// Compute bus input port

module cbus_rx_port
  import halo_pkg::*;
(
  // pins
  input  logic                     cd_rx_clk,
  input  logic [35:0]              cd_rx_data,
  input  logic                     cd_rx_rst,

  // core side
  input  logic                     clk,
  input  logic                     rst,
  output logic                     out_valid,
  output record_t                  out_record,
  output logic                     aligned,
  output logic                     stat_slot_error
);

  // Capture in the I/O registers
  logic [35:0] pin_beat;

  for (genvar i = 0; i < 36; i++) begin : g_capture
    IFS1P3BX capture (.D(cd_rx_data[i]), .SP(1'b1), .SCLK(cd_rx_clk), .PD(1'b0), .Q(pin_beat[i]));
  end

  // Slot alignment
  logic [35:0] beat [3];
  logic        beat_valid;
  logic [2:0]  idle_seen;
  logic        idle_now;
  logic        locked;
  logic [1:0]  phase;
  logic        slot_end;
  logic [1:0]  free_phase;
  logic        push;
  record_t     push_record;
  logic        lock_lost;
  logic        dropped;
  logic [3:0]  error_count;

  assign idle_now = beat_valid && beat[0] == SYNC_BEAT0 && beat[1] == SYNC_BEAT1
                    && beat[2] == SYNC_BEAT2;
  assign slot_end = locked && phase == 2'd2;

  always_ff @(posedge cd_rx_clk) begin
    beat[2] <= pin_beat;
    beat[1] <= beat[2];
    beat[0] <= beat[1];

    push        <= 1'b0;
    lock_lost   <= 1'b0;
    dropped     <= 1'b0;
    push_record <= {beat[0], beat[1], beat[2]};

    if (cd_rx_rst) begin
      beat_valid <= 1'b0;
      idle_seen  <= '0;
      locked     <= 1'b0;
      phase      <= '0;
      free_phase <= '0;
    end else begin
      beat_valid <= 1'b1;
      idle_seen  <= {idle_seen[1:0], idle_now};
      free_phase <= free_phase == 2'd2 ? 2'd0 : free_phase + 2'd1;

      // lock on two idle slots three beats apart
      if (!locked) begin
        if (idle_now && idle_seen[2]) begin
          locked <= 1'b1;
          phase  <= 2'd0;
        end else if (free_phase == 2'd2 && beat_valid && beat[0][35:34] != 2'd0) begin
          dropped <= 1'b1;
        end
      end else begin
        phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
      end

      // Drop the lock when two idle slots in a row end off the locked
      // phase, because a shifted idle stream never starts a slot with kind
      // 0 and would otherwise pass as records for ever.
      if (locked && idle_now && idle_seen[2] && phase != 2'd2) begin
        locked    <= 1'b0;
        lock_lost <= 1'b1;
      end

      // check or pass each slot
      if (slot_end) begin
        if (beat[0][35:34] != 2'd0) begin
          push <= 1'b1;
        end else if (!idle_now) begin
          locked    <= 1'b0;
          lock_lost <= 1'b1;
        end
      end
    end
  end

  // Count lock losses and slots dropped without lock
  // The count has no reset, so a reset of cd_rx never moves it by more than
  // one and core never sees a false step.
  initial error_count = '0;

  always_ff @(posedge cd_rx_clk)
    if ((lock_lost || dropped) && !cd_rx_rst)
      error_count <= error_count + 4'd1;

  // Cross into core
  logic fifo_ready;
  logic unused_ready;

  async_fifo #(.WIDTH(REC_W), .DEPTH_LOG2(4)) crossing (
    .wr_clk(cd_rx_clk), .wr_rst(cd_rx_rst),
    .wr_valid(push), .wr_data(push_record), .wr_ready(fifo_ready),
    .rd_clk(clk), .rd_rst(rst),
    .rd_valid(out_valid), .rd_data(out_record), .rd_ready(1'b1)
  );

  // Core drains a record a cycle and the bus brings one every three, so the
  // FIFO cannot fill and fifo_ready is only low during a reset.
  assign unused_ready = fifo_ready;

  // Report lock and errors in core
  sync_bit lock_sync (.clk(clk), .d(locked), .q(aligned));

  // Carry the error count in Gray code and pulse once for each step of it
  // Slots without lock are dropped at most once every three cd_rx cycles,
  // and a lock loss adds one error before the lock can return. Core takes
  // one a cycle, so it owes only a few and the 4-bit count cannot lap.
  logic [3:0] error_gray, error_gray_core, error_bin_core, error_taken;

  initial error_gray = '0;

  always_ff @(posedge cd_rx_clk)
    error_gray <= error_count ^ (error_count >> 1);

  for (genvar i = 0; i < 4; i++) begin : g_error_sync
    sync_bit error_bit_sync (.clk(clk), .d(error_gray[i]), .q(error_gray_core[i]));
  end

  always_comb
    for (int i = 0; i < 4; i++)
      error_bin_core[i] = ^(error_gray_core >> i);

  // A reset of core alone takes the count as it stands, so it pulses only
  // for errors after the reset.
  always_ff @(posedge clk)
    if (rst) begin
      error_taken     <= error_bin_core;
      stat_slot_error <= 1'b0;
    end else begin
      stat_slot_error <= error_taken != error_bin_core;
      if (error_taken != error_bin_core)
        error_taken <= error_taken + 4'd1;
    end

endmodule
