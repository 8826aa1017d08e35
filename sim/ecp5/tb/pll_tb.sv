// PLL model testbench

`timescale 1ps/1ps

module pll_tb;

  // Planting a wrong divider shows that the frequency check can fail.
`ifdef PLANT_WRONG_DIVIDER
  localparam int CORE_CLKOS_DIV = 5;
`else
  localparam int CORE_CLKOS_DIV = 4;
`endif

  // Planting a disabled reset on the link PLL shows that the reset check can
  // fail, and a pulse under RESET_MIN must stop the model.
`ifdef PLANT_RESET_DISABLED
  localparam string LINK_RESET_ENABLE = "DISABLED";
`else
  localparam string LINK_RESET_ENABLE = "ENABLED";
`endif

  // Planting an enabled reset on the plain PLL shows that the check of a
  // PLL that cannot take its reset can fail.
`ifdef PLANT_PLAIN_RESET_ENABLED
  localparam string PLAIN_RESET_ENABLE = "ENABLED";
`else
  localparam string PLAIN_RESET_ENABLE = "DISABLED";
`endif

  // RST pulse of 51,000 ctrl cycles, as the link clock control gives it
`ifdef PLANT_SHORT_RESET
  localparam longint RESET_PULSE = 500_000_000;
`else
  localparam longint RESET_PULSE = 1_020_000_000;
`endif

  logic reference = 1'b0;
  logic reference_run = 1'b1;
  logic reset = 1'b0;
  logic core, rgmii_tx, ctrl, core_lock;
  logic link, link_lock, link_feedback;
  logic plain, plain_lock, plain_feedback;
  int   errors = 0;

  // 25 MHz reference that can be stopped
  always begin
    #20000;
    if (reference_run) reference = ~reference;
    else reference = 1'b0;
  end

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OP"),
    .CLKOP_DIV(5), .CLKOS_DIV(CORE_CLKOS_DIV), .CLKOS2_DIV(10),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
  ) core_pll (
    .CLKI(reference), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core), .CLKOS(rgmii_tx), .CLKOS2(ctrl), .CLKOS3(), .LOCK(core_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .FEEDBK_PATH("INT_OP"),
    .PLLRST_ENA(LINK_RESET_ENABLE)
  ) link_pll (
    .CLKI(reference), .CLKFB(link_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(link_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(link_feedback)
  );

  // link settings with the reset left disabled
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .FEEDBK_PATH("INT_OP"),
    .PLLRST_ENA(PLAIN_RESET_ENABLE)
  ) plain_pll (
    .CLKI(reference), .CLKFB(plain_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(plain), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(plain_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(plain_feedback)
  );

  // count rising edges of each output
  int core_edges, rgmii_edges, ctrl_edges, link_edges, plain_edges;
  always @(posedge core)     core_edges++;
  always @(posedge rgmii_tx) rgmii_edges++;
  always @(posedge ctrl)     ctrl_edges++;
  always @(posedge link)     link_edges++;
  always @(posedge plain)    plain_edges++;

  // lock rises while a PLL waits for its reset
  int link_lock_rises, plain_lock_rises;
  always @(posedge link_lock)  link_lock_rises++;
  always @(posedge plain_lock) plain_lock_rises++;

  function automatic bit in_range(input int value, input int low, input int high);
    return value >= low && value <= high;
  endfunction

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("pll_tb: FAIL %s", what);
    end else begin
      $display("pll_tb: ok   %s", what);
    end
  endtask

  // Count over 10 us, so each expected count is exact to within one edge.
  task automatic check_rates(input string phase);
    int core_start, rgmii_start, ctrl_start, link_start;
    core_start = core_edges;
    rgmii_start = rgmii_edges;
    ctrl_start = ctrl_edges;
    link_start = link_edges;
    #10_000_000;
    expect_true(in_range(core_edges - core_start, 999, 1001),
                $sformatf("%s core 100 MHz (%0d edges in 10 us)", phase, core_edges - core_start));
    expect_true(in_range(rgmii_edges - rgmii_start, 1249, 1251),
                $sformatf("%s rgmii_tx 125 MHz (%0d edges)", phase, rgmii_edges - rgmii_start));
    expect_true(in_range(ctrl_edges - ctrl_start, 499, 501),
                $sformatf("%s ctrl 50 MHz (%0d edges)", phase, ctrl_edges - ctrl_start));
    expect_true(in_range(link_edges - link_start, 2999, 3001),
                $sformatf("%s link 300 MHz (%0d edges)", phase, link_edges - link_start));
  endtask

  task automatic expect_quiet(input string phase);
    int core_start, link_start;
    core_start = core_edges;
    link_start = link_edges;
    #1_000_000;
    expect_true(core_edges == core_start && link_edges == link_start,
                $sformatf("%s outputs stopped", phase));
  endtask

  initial begin
    int core_start, link_start, plain_start, link_rises_start, plain_rises_start;

    $display("pll_tb: reference starts");

    // lock after a short time
    #2_000_000;
    expect_true(core_lock && link_lock, "lock within 2 us of the first reference edge");
    check_rates("locked");

    // drop the reference
    reference_run = 1'b0;
    #200_000;
    expect_true(!core_lock && !link_lock, "lock drops within 200 ns of the reference stopping");
    expect_quiet("reference stopped");

    // restart and relock
    reference_run = 1'b1;
    #2_000_000;
    expect_true(core_lock && link_lock, "relock after the reference returns");
    check_rates("relocked");

    // hold RST on both PLLs
    $display("pll_tb: RST held for %0.2f us", RESET_PULSE / 1.0e6);
    reset = 1'b1;
    #100_000;
    expect_true(core_lock && !link_lock,
                "RST drops the lock of the link PLL (PLLRST_ENA ENABLED) only");
    core_start = core_edges;
    link_start = link_edges;
    #1_000_000;
    expect_true(in_range(core_edges - core_start, 99, 101) && link_edges == link_start,
                $sformatf("core PLL runs on and link PLL stops while RST is held (%0d and %0d edges in 1 us)",
                          core_edges - core_start, link_edges - link_start));
    #(RESET_PULSE - 1_100_000);
    expect_true(core_lock && !link_lock, "core PLL still locked and link PLL unlocked at the end of RST");

    // release and relock
    reset = 1'b0;
    #2_000_000;
    expect_true(core_lock && link_lock, "link PLL relocks after RST falls");
    check_rates("after RST");

    // make both link-setting PLLs need their reset to lock again
    $display("pll_tb: needs_reset set on the link PLL and on the plain PLL");
    expect_true(link_lock && plain_lock, "link and plain PLLs locked before needs_reset");
    link_pll.needs_reset = 1'b1;
    plain_pll.needs_reset = 1'b1;
    #100_000;
    expect_true(!link_lock && !plain_lock, "needs_reset drops LOCK within 100 ns while the input runs");
    link_start = link_edges;
    plain_start = plain_edges;
    core_start = core_edges;
    link_rises_start = link_lock_rises;
    plain_rises_start = plain_lock_rises;
    #50_000_000;
    expect_true(link_edges == link_start && plain_edges == plain_start
                && link_lock_rises == link_rises_start && plain_lock_rises == plain_rises_start,
                $sformatf("with needs_reset LOCK stays low and the outputs stop for 50 us (%0d and %0d edges)",
                          link_edges - link_start, plain_edges - plain_start));
    expect_true(in_range(core_edges - core_start, 4999, 5001) && core_lock,
                "the core PLL runs on beside them");

    // RST pulse of 1.02 ms, then lock again
    $display("pll_tb: RST held for %0.2f us to clear needs_reset", RESET_PULSE / 1.0e6);
    reset = 1'b1;
    #(RESET_PULSE);
    reset = 1'b0;
    #2_000_000;
    expect_true(link_lock, "link PLL with needs_reset locks again within 2 us after its RST pulse");
    expect_true(!plain_lock && plain_lock_rises == plain_rises_start,
                "PLLRST_ENA DISABLED with needs_reset stays unlocked after RST");
    plain_start = plain_edges;
    check_rates("after needs_reset and RST");
    expect_true(!plain_lock && plain_edges == plain_start,
                $sformatf("PLLRST_ENA DISABLED with needs_reset keeps its output stopped (%0d edges in 10 us)",
                          plain_edges - plain_start));

    if (errors == 0) begin
      $display("pll_tb: PASSED");
      $finish;
    end else begin
      $display("pll_tb: FAILED with %0d errors", errors);
      $fatal(1, "pll_tb failed");
    end
  end

endmodule
