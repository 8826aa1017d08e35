// ECP5 PLL behavioral model

`timescale 1ps/1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTH */
/* verilator lint_off ZERODLY */
module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // Longest lock time and shortest RST pulse of the device, in ps. Both
  // figures are assumed, because no data sheet table of them was at hand.
  parameter real LOCK_TIME = 15.0e9;
  parameter real RESET_MIN = 1.0e9;

  // Lock after this many steady input edges instead of after LOCK_TIME, when
  // not zero. Any lock within LOCK_TIME is within the device's range, and the
  // longest one only slows a simulation down.
  parameter SIM_LOCK_EDGES = 16;

  // Set by a testbench to model a PLL that does not lock again without its
  // reset. It stops the outputs and holds LOCK low until an RST pulse.
  reg needs_reset;

  // RST acts only with PLLRST_ENA set, as in the device
  localparam RESET_ENABLED = PLLRST_ENA == "ENABLED";

  wire reset = RST && RESET_ENABLED;

  // feedback output divider
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  localparam [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                              CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  real    last_rise;
  real    period_in;
  real    period_vco;
  real    start_time;
  real    measured;
  integer steady_edges;
  reg     running;
  reg     locked;
  reg     has_run;
  real    reset_start;

  real    half_period [0:3];
  real    next_edge [0:3];
  reg     [3:0] level;
  real    earliest;
  integer output_index;

  initial begin
    last_rise    = -1.0;
    period_in    = 0.0;
    period_vco   = 0.0;
    start_time   = 0.0;
    steady_edges = 0;
    running      = 1'b0;
    locked       = 1'b0;
    has_run      = 1'b0;
    reset_start  = 0.0;
    level        = 4'b0;
    needs_reset  = 1'b0;
  end

  // check the settings once
  initial begin
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
      $display("EHXPLLL %m: error: divider out of range (CLKI_DIV %0d, CLKFB_DIV %0d)", CLKI_DIV, CLKFB_DIV);
  end

  // Check the RST pulse of a PLL that has run. The first release of a PLL
  // that has never run is not checked.
  always @(posedge reset)
    reset_start = $realtime;

  always @(negedge reset)
    if (has_run && $realtime - reset_start < RESET_MIN)
      $fatal(1, "EHXPLLL %m: error: RST pulse of %0.3f us, shorter than the %0.3f us minimum",
             ($realtime - reset_start) / 1.0e6, RESET_MIN / 1.0e6);

  // measure the input and start the outputs
  always @(posedge CLKI or posedge reset) begin
    if (reset || needs_reset) begin
      last_rise    = -1.0;
      steady_edges = 0;
      running      = 1'b0;
      locked       = 1'b0;
      if (reset) needs_reset = 1'b0;
    end else begin
      if (last_rise >= 0.0) begin
        measured = $realtime - last_rise;
        if (period_in > 0.0 && measured > 0.99 * period_in && measured < 1.01 * period_in)
          steady_edges = steady_edges + 1;
        else
          steady_edges = 0;
        period_in = measured;
      end
      last_rise = $realtime;

      if (!running && steady_edges >= 2) begin
        period_vco = period_in * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        if (period_vco < 1250.0 || period_vco > 2500.0)
          $display("EHXPLLL %m: error: VCO at %0.1f MHz, outside 400 to 800 MHz", 1.0e6 / period_vco);
        half_period[0] = period_vco * CLKOP_DIV / 2.0;
        half_period[1] = period_vco * CLKOS_DIV / 2.0;
        half_period[2] = period_vco * CLKOS2_DIV / 2.0;
        half_period[3] = period_vco * CLKOS3_DIV / 2.0;
        start_time = $realtime;
        running = 1'b1;
        has_run = 1'b1;
      end
      if (running && (SIM_LOCK_EDGES != 0 ? steady_edges >= SIM_LOCK_EDGES
                                           : $realtime - start_time >= LOCK_TIME))
        locked = 1'b1;
    end
  end

  // stop when the input stops
  always begin
    if (running) begin
      #(period_in);
      if ($realtime - last_rise > 2.5 * period_in) begin
        running      = 1'b0;
        locked       = 1'b0;
        steady_edges = 0;
        last_rise    = -1.0;
      end
    end else begin
      @(posedge running);
    end
  end

  // toggle each enabled output on its own half period
  always begin
    @(posedge running);
    for (output_index = 0; output_index < 4; output_index = output_index + 1)
      next_edge[output_index] = start_time;
    while (running) begin
      earliest = 1.0e30;
      for (output_index = 0; output_index < 4; output_index = output_index + 1)
        if (ENABLED[output_index] && next_edge[output_index] < earliest)
          earliest = next_edge[output_index];
      if (earliest > 1.0e29)
        @(negedge running);
      else if (earliest > $realtime)
        #(earliest - $realtime);
      if (running) begin
        for (output_index = 0; output_index < 4; output_index = output_index + 1)
          if (ENABLED[output_index] && next_edge[output_index] <= $realtime + 0.5) begin
            level[output_index] = ~level[output_index];
            next_edge[output_index] = next_edge[output_index] + half_period[output_index];
          end
      end
    end
    level = 4'b0;
  end

  assign CLKOP    = level[0];
  assign CLKOS    = level[1];
  assign CLKOS2   = level[2];
  assign CLKOS3   = level[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = level[0];

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTH */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
