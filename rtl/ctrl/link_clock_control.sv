// Link clock start-up

module link_clock_control (
  input  logic clk,
  input  logic rst,
  input  logic reference_present,
  input  logic lock,

  output logic pll_reset,
  output logic eclk_stop,
  output logic divider_reset,
  output logic clocks_up
);

  typedef enum logic [2:0] {
    IDLE,
    LOCKING,
    RESET,
    RELEASE,
    START,
    RUN
  } state_t;

  // At 50 MHz a wait for lock without a PLL reset lasts 300 us, a reset
  // 1.02 ms and a lock attempt after a reset 15.2 ms. The wait keeps a side
  // whose PLL keeps or regains its lock within two timesteps of the
  // reference's return. The reset and the attempt cover the PLL's shortest
  // RST pulse and longest lock time, taken as 1 ms and 15 ms, with the
  // steady count and the oscillator's tolerance to spare.
  localparam int HOLD_CYCLES    = 16;
  localparam int WAIT_CYCLES    = 14_999;
  localparam int RESET_CYCLES   = 51_000;
  localparam int LOCK_CYCLES    = 64;
  localparam int LOCK_ATTEMPT   = 759_999;
  localparam int SETTLE_CYCLES  = 8;

  state_t      state;
  logic [19:0] count;
  logic [15:0] held;
  logic [6:0]  stable;
  logic        locked;
  logic        has_run;
  logic        after_reset;

  sync_bit lock_sync (.clk(clk), .d(lock), .q(locked));

  // The PLL is held in reset from configuration until the first lock
  // attempt, which needs no reset pulse before it because the PLL has not
  // run yet. has_run is set then and no reset of ctrl clears it.
  initial begin
    state       = IDLE;
    has_run     = 1'b0;
    after_reset = 1'b1;
  end

  always_ff @(posedge clk)
    if (state == LOCKING) has_run <= 1'b1;

  // count the cycles of the reset pulse
  always_ff @(posedge clk)
    if (rst || state != RESET)
      held <= '0;
    else if (held != 16'(RESET_CYCLES))
      held <= held + 1'b1;

  // count steady lock while locking
  always_ff @(posedge clk)
    if (rst || state != LOCKING || !locked)
      stable <= '0;
    else if (stable != 7'(LOCK_CYCLES))
      stable <= stable + 1'b1;

  // A side whose reference goes missing or whose LOCK drops stops its clocks
  // and waits for the reference, then for steady LOCK, without resetting its
  // PLL. Only a PLL that does not lock within the wait is reset, and after a
  // reset the lock attempt gets the PLL's longest lock time. A reset of ctrl
  // restarts the clocks the same way, and it continues a reset pulse that
  // was under way in full, so no pulse is cut short.
  //
  // The divider is released while the edge clock is stopped, and the edge
  // clock then starts both clocks together. That keeps sclk aligned to eclk
  // for the X2 gearing.
  always_ff @(posedge clk)
    if (rst) begin
      if (state != RESET) state <= IDLE;
      count <= '0;
    end else begin
      count <= count + 1'b1;
      case (state)
        IDLE:
          if (!reference_present)
            count <= '0;
          else if (count >= 20'(HOLD_CYCLES)) begin
            state       <= LOCKING;
            count       <= '0;
            after_reset <= !has_run;
          end
        LOCKING:
          if (!reference_present) begin
            state <= IDLE;
            count <= '0;
          end else if (stable == 7'(LOCK_CYCLES)) begin
            state <= RELEASE;
            count <= '0;
          end else if (count == (after_reset ? 20'(LOCK_ATTEMPT) : 20'(WAIT_CYCLES))) begin
            state <= RESET;
            count <= '0;
          end
        RESET:
          if (!reference_present)
            count <= '0;
          else if (count >= 20'(HOLD_CYCLES) && held == 16'(RESET_CYCLES)) begin
            state       <= LOCKING;
            count       <= '0;
            after_reset <= 1'b1;
          end
        RELEASE:
          if (!reference_present || !locked) begin
            state <= IDLE;
            count <= '0;
          end else if (count == 20'(SETTLE_CYCLES)) begin
            state <= START;
            count <= '0;
          end
        START:
          if (!reference_present || !locked) begin
            state <= IDLE;
            count <= '0;
          end else if (count == 20'(SETTLE_CYCLES)) begin
            state <= RUN;
            count <= '0;
          end
        default:
          if (!reference_present || !locked) begin
            state <= IDLE;
            count <= '0;
          end
      endcase
    end

  // Drive the clock controls from flops. They power up holding the link
  // clocks and the PLL, because ctrl has no clock until PLL_C locks. A reset
  // of ctrl stops the clocks but leaves the PLL reset as it was, and the
  // state it restarts in keeps it so.
  initial begin
    pll_reset     = 1'b1;
    eclk_stop     = 1'b1;
    divider_reset = 1'b1;
    clocks_up     = 1'b0;
  end

  always_ff @(posedge clk)
    if (rst) begin
      eclk_stop     <= 1'b1;
      divider_reset <= 1'b1;
      clocks_up     <= 1'b0;
    end else begin
      pll_reset     <= state == RESET || (state == IDLE && !has_run);
      eclk_stop     <= state == IDLE || state == LOCKING || state == RESET || state == RELEASE;
      divider_reset <= state == IDLE || state == LOCKING || state == RESET;
      clocks_up     <= state == RUN;
    end

endmodule
