// Supervisor testbench

`timescale 1ps/1ps

// wait for a condition with a time limit, then check it
`define WAIT_UNTIL(condition, limit, what) \
  begin \
    wait_start = $time; \
    while ((condition) !== 1'b1 && $time - wait_start < (limit)) @(posedge ctrl_clk); \
    check((condition) === 1'b1, what); \
  end

module tb_supervisor;

  time wait_start;
  import halo_pkg::*;
  import ctrl_pkg::*;

  // Board clocks, the references 100 ppm apart from the oscillator
  logic local_osc = 1'b0, torus_ref_l = 1'b0, torus_ref_r = 1'b0;
  logic cd_rx_clk = 1'b0, rgmii_rxc = 1'b0;
  logic osc_run = 1'b1, ref_l_run = 1'b1, ref_r_run = 1'b1;

  always #20000 local_osc = osc_run ? ~local_osc : 1'b0;
  always #19998 torus_ref_l = ref_l_run ? ~torus_ref_l : 1'b0;
  always #20002 torus_ref_r = ref_r_run ? ~torus_ref_r : 1'b0;
  always #5001  cd_rx_clk = ~cd_rx_clk;
  always #4000  rgmii_rxc = ~rgmii_rxc;

  // Clock generation
  logic core_clk, rgmii_tx_clk, ctrl_clk, core_lock;
  logic eclk_l, sclk_l, link_lock_l, link_pll_reset_l, eclk_stop_l, divider_reset_l;
  logic eclk_r, sclk_r, link_lock_r, link_pll_reset_r, eclk_stop_r, divider_reset_r;

  clock_gen clocks (.*);

  // Supervisor and registers
  logic ctrl_rst, core_rst, cd_rx_rst, sclk_l_rst, sclk_r_rst, rgmii_tx_rst, rgmii_rx_rst;
  logic [HOLDS-1:0]    reset_hold;
  logic [15:0]         watchdog_time;
  logic [COORD_W-1:0]  width_next, core_width_next;
  logic [STEP_W-1:0]   width_step, core_width_step;
  logic                width_armed, core_width_armed, width_applied;
  logic [STARVE_W-1:0] starve_limit, core_starve_limit;
  logic                reference_present_l, reference_present_r;
  logic                link_clocks_up_l, link_clocks_up_r;
  logic [STEP_W-1:0]   open_step;
  logic                trailer_pending;
  logic [15:0]         timeout_count;
  logic                step_begin = 1'b0, trailer_sent = 1'b0, trailer_lost = 1'b0;
  logic [STEP_W-1:0]   step_number = '0, trailer_step = '0;
  logic [COORD_W-1:0]  step_width = COORD_W'(HALO_WIDTH_DEFAULT), width_active;
  logic [FACES-1:0]    link_enable_setting, link_retrain_request, link_enable, link_retrain;
  logic                step_open, timeout, recover;
  logic [STEP_W-1:0]   step_open_number, timeout_step, recover_step;

  supervisor dut (.rgmii_rx_clk(rgmii_rxc), .*);

  logic              bus_request = 1'b0, bus_write = 1'b0;
  logic [15:0]       bus_address = '0;
  logic [31:0]       bus_write_data = '0;
  logic              bus_response, bus_error, all_links_up;
  logic [31:0]       bus_read_data;
  logic [FACES-1:0]  cable_present_n = 6'b110101;
  logic [FACES-1:0]  link_up = '0, peer_ready = '0;

  // core registers are not reached here, so the bridge never answers
  logic              bridge_request, bridge_write;
  logic [15:0]       bridge_address;
  logic [31:0]       bridge_write_data;
  logic              bridge_response = 1'b0, bridge_error = 1'b0;
  logic [31:0]       bridge_read_data = '0;
  logic              host_stat_frame_received = 1'b0, host_stat_bad_fcs = 1'b0, host_stat_runt = 1'b0;
  logic              host_stat_long = 1'b0, host_stat_fifo_drop = 1'b0, host_stat_ip_error = 1'b0;
  logic              host_stat_arp_reply = 1'b0, host_stat_request_executed = 1'b0;
  logic              host_stat_request_resent = 1'b0;
  logic              mdio_start, mdio_read, mdio_busy = 1'b0, phy_reset_request;
  logic [4:0]        mdio_phy, mdio_register;
  logic [15:0]       mdio_write_data, mdio_read_data = '0;
  logic [31:0]       node_ip;
  logic [10:0]       node_strap = '1, node_number;

  register_block registers (.clk(ctrl_clk), .rst(ctrl_rst), .*);

  // Results
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) $display("tb_supervisor: ok   %s", what);
    else begin
      errors++;
      $display("tb_supervisor: FAIL %s at %0t ps", what, $time);
    end
  endtask

  // Register access, driven and sampled on the falling edge to stay clear of
  // the design's rising edges
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge ctrl_clk);
    bus_request    = 1'b1;
    bus_write      = 1'b1;
    bus_address    = address;
    bus_write_data = data;
    @(negedge ctrl_clk);
    bus_request    = 1'b0;
    bus_write      = 1'b0;
    @(negedge ctrl_clk);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge ctrl_clk);
    bus_request = 1'b1;
    bus_write   = 1'b0;
    bus_address = address;
    @(negedge ctrl_clk);
    bus_request = 1'b0;
    if (!bus_response) begin
      errors++;
      $display("tb_supervisor: FAIL no response at %0t ps", $time);
    end
    data  = bus_read_data;
    error = bus_error;
  endtask

  // Core step events
  task automatic begin_step(input logic [STEP_W-1:0] step, input logic [COORD_W-1:0] width);
    @(negedge core_clk);
    step_begin  = 1'b1;
    step_number = step;
    step_width  = width;
    @(negedge core_clk);
    step_begin  = 1'b0;
  endtask

  task automatic send_trailer(input logic [STEP_W-1:0] step, input logic lost = 1'b0);
    @(negedge core_clk);
    trailer_sent = 1'b1;
    trailer_step = step;
    trailer_lost = lost;
    @(negedge core_clk);
    trailer_sent = 1'b0;
    trailer_lost = 1'b0;
  endtask

  // Record the core-side pulses
  int                timeouts_seen = 0, recovers_seen = 0;
  logic [STEP_W-1:0] last_timeout_step, last_recover_step;
  time               last_timeout_time;

  always @(posedge core_clk) begin
    if (timeout) begin
      timeouts_seen++;
      last_timeout_step = timeout_step;
      last_timeout_time = $time;
    end
    if (recover) begin
      recovers_seen++;
      last_recover_step = recover_step;
    end
  end

  // Count domain reset assertions
  int core_resets = 0, cd_rx_resets = 0, sclk_l_resets = 0, sclk_r_resets = 0, rgmii_resets = 0, ctrl_resets = 0;

  always @(posedge core_rst)     core_resets++;
  always @(posedge cd_rx_rst)    cd_rx_resets++;
  always @(posedge sclk_l_rst)   sclk_l_resets++;
  always @(posedge sclk_r_rst)   sclk_r_resets++;
  always @(posedge rgmii_tx_rst) rgmii_resets++;
  always @(posedge ctrl_rst)     ctrl_resets++;

  // Count retrain pulses per face, and catch one held longer than a cycle
  int retrain_pulses [FACES];
  bit retrain_long;
  logic [FACES-1:0] retrain_last = '0;

  always @(posedge ctrl_clk) begin
    for (int face = 0; face < FACES; face++)
      if (link_retrain[face]) retrain_pulses[face]++;
    if (|(link_retrain & retrain_last)) retrain_long = 1;
    retrain_last <= link_retrain;
  end

  // sclk rate over 10 us
  int sclk_l_edges = 0, sclk_r_edges = 0;
  always @(posedge sclk_l) sclk_l_edges++;
  always @(posedge sclk_r) sclk_r_edges++;

  // Link clock restart figures, in ctrl cycles of 20 ns
  localparam time CTRL_CYCLE = 20_000;
  localparam time MONITOR_WINDOW = 1_024 * CTRL_CYCLE;
  localparam time LOCK_WAIT = 15_000 * CTRL_CYCLE;
  localparam time PLL_RESET_HOLD = 51_000 * CTRL_CYCLE;

  // Bounds on a restart. The reference is present after two good windows,
  // or three when the return cuts a window short, so 39.7 to 62 us after it
  // returns. The first good window can begin up to 1.28 us before the
  // return, because it still counts 120 toggles. The hold, the steady count
  // of LOCK and the divider and edge clock steps add 16 + 64 + 8 + 8 cycles
  // (1.92 us). One microsecond covers the LOCK, reference and sclk reset
  // synchronizers and the output flops, so sclk is back 40.96 to 64.92 us
  // after the return.
  localparam time REFERENCE_CHECK_MAX = 62_000_000;
  localparam time RESTART_STEPS = (16 + 64 + 8 + 8) * CTRL_CYCLE;
  localparam time SYNC_MARGIN = 1_000_000;
  localparam time SHORT_LOSS_BOUND = REFERENCE_CHECK_MAX + RESTART_STEPS + SYNC_MARGIN;

  // After a reset of ctrl the monitor starts afresh, and the reference is
  // present two windows after the release, so sclk is back within 43.88 us.
  localparam time CTRL_RESTART_MIN = 2 * MONITOR_WINDOW;
  localparam time CTRL_RESTART_BOUND = 2 * MONITOR_WINDOW + RESTART_STEPS + SYNC_MARGIN;

  // A PLL that does not lock is reset when the 300 us wait, counted from
  // present or a drop of LOCK plus 16 cycles, runs out, so RST rises 300 to
  // 301.32 us after either.
  localparam time RESET_AFTER_WAIT_BOUND = LOCK_WAIT + 16 * CTRL_CYCLE + SYNC_MARGIN;

  // After RST falls the model locks after 18 reference edges (0.72 us), and
  // the steady count, divider and edge clock steps add 64 + 8 + 8 cycles
  // (1.6 us), so sclk is back within 3.32 us.
  localparam time MODEL_LOCK = 18 * 40_000;
  localparam time BACK_AFTER_RESET_BOUND = MODEL_LOCK + (64 + 8 + 8) * CTRL_CYCLE + SYNC_MARGIN;

  // Event times of each side
  time pll_reset_rise_l = 0, pll_reset_fall_l = 0, pll_reset_rise_r = 0, pll_reset_fall_r = 0;
  time present_rise_l = 0, present_rise_r = 0, lock_fall_l = 0;
  time sclk_l_release = 0, sclk_r_release = 0, ctrl_release = 0;
  int  pll_resets_l = 0, pll_resets_r = 0, lock_drops_l = 0, lock_drops_r = 0;
  int  sclk_l_releases = 0;

  always @(posedge link_pll_reset_l) begin
    pll_reset_rise_l = $time;
    pll_resets_l++;
  end
  always @(posedge link_pll_reset_r) begin
    pll_reset_rise_r = $time;
    pll_resets_r++;
  end
  always @(posedge reference_present_l) present_rise_l = $time;
  always @(posedge reference_present_r) present_rise_r = $time;
  always @(negedge link_lock_l) begin
    lock_fall_l = $time;
    lock_drops_l++;
  end
  always @(negedge link_lock_r) lock_drops_r++;
  always @(negedge sclk_l_rst) begin
    sclk_l_release = $time;
    sclk_l_releases++;
  end
  always @(negedge sclk_r_rst) sclk_r_release = $time;
  always @(negedge ctrl_rst) ctrl_release = $time;

  // An event counts only when it came at or after its origin
  function automatic bit in_window(input time event_time, input time origin, input time low, input time high);
    return event_time >= origin && event_time - origin >= low && event_time - origin <= high;
  endfunction

  function automatic string after(input time event_time, input time origin);
    if (event_time < origin) return "none yet";
    return $sformatf("%0.2f us", (event_time - origin) / 1.0e6);
  endfunction

  // Watch RST from configuration to the first release, which must come 16
  // cycles after the reference is present. The check runs at the falling
  // edge itself, ahead of the PLL model's own pulse check.
  bit  pll_reset_from_start_l = 1'b1, pll_reset_from_start_r = 1'b1;
  time first_release_l = 0, first_release_r = 0;

  initial begin
    #1;
    while (link_pll_reset_l !== 1'b0) begin
      if (link_pll_reset_l !== 1'b1) pll_reset_from_start_l = 1'b0;
      @(link_pll_reset_l);
    end
    first_release_l = $time;
    check(pll_reset_from_start_l, "left link PLL in reset from configuration until its first release");
    check(in_window(first_release_l, present_rise_l, 16 * CTRL_CYCLE, 16 * CTRL_CYCLE + SYNC_MARGIN),
          $sformatf("left link PLL released 16 ctrl cycles after its reference is present (%s)",
                    after(first_release_l, present_rise_l)));
  end

  initial begin
    #1;
    while (link_pll_reset_r !== 1'b0) begin
      if (link_pll_reset_r !== 1'b1) pll_reset_from_start_r = 1'b0;
      @(link_pll_reset_r);
    end
    first_release_r = $time;
    check(pll_reset_from_start_r, "right link PLL in reset from configuration until its first release");
    check(in_window(first_release_r, present_rise_r, 16 * CTRL_CYCLE, 16 * CTRL_CYCLE + SYNC_MARGIN),
          $sformatf("right link PLL released 16 ctrl cycles after its reference is present (%s)",
                    after(first_release_r, present_rise_r)));
  end

  // Check every RST pulse after the first start as it ends, and say whether
  // ctrl was reset during it. The PLL model stops the run on a pulse under
  // 1 ms at the same edge, so the check reports it first.
  bit links_started = 1'b0;
  int ctrl_resets_at_rise_l = 0, ctrl_resets_at_rise_r = 0;

  always @(posedge link_pll_reset_l) ctrl_resets_at_rise_l = ctrl_resets;
  always @(posedge link_pll_reset_r) ctrl_resets_at_rise_r = ctrl_resets;

  task automatic check_pulse(input string side, input time rise, input int ctrl_resets_at_rise);
    string during;
    if (ctrl_resets != ctrl_resets_at_rise) during = " through a reset of ctrl";
    else during = "";
    check($time - rise >= PLL_RESET_HOLD,
          $sformatf("%s link PLL RST pulse at least 1.02 ms%s (%0.2f us)", side, during, ($time - rise) / 1.0e6));
  endtask

  always @(negedge link_pll_reset_l) begin
    pll_reset_fall_l = $time;
    if (links_started) check_pulse("left", pll_reset_rise_l, ctrl_resets_at_rise_l);
  end

  always @(negedge link_pll_reset_r) begin
    pll_reset_fall_r = $time;
    if (links_started) check_pulse("right", pll_reset_rise_r, ctrl_resets_at_rise_r);
  end

  // Each hold bit resets exactly its own domain
  task automatic hold_alone(input int bit_index, input string name);
    int counts_before [6];
    counts_before = '{core_resets, cd_rx_resets, sclk_l_resets, sclk_r_resets, rgmii_resets, ctrl_resets};
    write_register(16'h0020, 32'(1 << bit_index));
    #2_000_000;
    write_register(16'h0020, 32'h0);
    #2_000_000;
    check(core_resets   - counts_before[0] == int'(bit_index == HOLD_CORE),   $sformatf("%s hold: core reset count", name));
    check(cd_rx_resets  - counts_before[1] == int'(bit_index == HOLD_CD_RX),  $sformatf("%s hold: cd_rx reset count", name));
    check(sclk_l_resets - counts_before[2] == int'(bit_index == HOLD_SCLK_L), $sformatf("%s hold: sclk_l reset count", name));
    check(sclk_r_resets - counts_before[3] == int'(bit_index == HOLD_SCLK_R), $sformatf("%s hold: sclk_r reset count", name));
    check(rgmii_resets  - counts_before[4] == int'(bit_index == HOLD_RGMII),  $sformatf("%s hold: rgmii reset count", name));
    check(ctrl_resets   - counts_before[5] == 0,                          $sformatf("%s hold: ctrl untouched", name));
    check(!core_rst && !cd_rx_rst && !sclk_l_rst && !sclk_r_rst && !rgmii_tx_rst && !rgmii_rx_rst,
          $sformatf("%s hold: every domain out of reset afterwards", name));
  endtask

  logic [31:0] word;
  logic        error;
  logic [15:0] timeouts_before;
  int          edges_start;
  time         start_time, loss_time, return_time;
  int          resets_before [5];
  int          drops_before [2];
  int          releases_before;
  bit          clocks_held;

  initial begin
    $display("tb_supervisor: power up");

    // power up
    `WAIT_UNTIL(!ctrl_rst, 5_000_000, "ctrl leaves reset after the core PLL locks");
    `WAIT_UNTIL(!core_rst, 1_000_000, "core leaves reset");
    check(!cd_rx_rst, "cd_rx leaves reset");
    `WAIT_UNTIL(!rgmii_tx_rst && !rgmii_rx_rst, 1_000_000, "rgmii leaves reset once the node number is captured");
    `WAIT_UNTIL(reference_present_l, 100_000_000, "left reference seen");
    `WAIT_UNTIL(reference_present_r, 1_000_000, "right reference seen");
    `WAIT_UNTIL(!sclk_l_rst, 20_000_000, "sclk_l leaves reset after the link clocks start");
    `WAIT_UNTIL(!sclk_r_rst, 20_000_000, "sclk_r leaves reset");
    check(first_release_l != 0 && first_release_r != 0, "both link PLLs released after configuration");
    links_started = 1'b1;
    // Icarus 13 reports a known vector wider than 32 bits as unknown, so the
    // check reduces the vector to one bit first.
    check((^{core_rst, cd_rx_rst, sclk_l_rst, sclk_r_rst, rgmii_tx_rst, rgmii_rx_rst,
                       step_open, step_open_number, timeout, recover, core_width_next,
                       core_width_step, core_width_armed, core_starve_limit,
                       link_pll_reset_l, link_pll_reset_r, eclk_stop_l, eclk_stop_r,
                       divider_reset_l, divider_reset_r}) !== 1'bx,
          "no unknown control output after reset");
    edges_start = sclk_l_edges;
    #10_000_000;
    check(sclk_l_edges - edges_start >= 1499 && sclk_l_edges - edges_start <= 1501,
          $sformatf("sclk_l runs at 150 MHz (%0d edges in 10 us)", sclk_l_edges - edges_start));

    // registers
    read_register(16'h0000, word, error);
    check(word == 32'h4841_4C4F && !error, "identity register");
    read_register(16'h0008, word, error);
    check(word == 32'(HALO_WIDTH_DEFAULT), "halo_width_next reset value 838,861");
    read_register(16'h0014, word, error);
    check(word == 32'(HALO_WIDTH_DEFAULT) && width_active == COORD_W'(HALO_WIDTH_DEFAULT),
          "width_active reset value 838,861");
    read_register(16'h001C, word, error);
    check(word == 32'(STARVE_LIMIT_DEFAULT), "starve_limit reset value");
    read_register(16'h002C, word, error);
    check(word[4:0] == 5'b11111 && word[13:8] == 6'b001010, $sformatf("clock status %h", word));
    read_register(16'h007C, word, error);
    check(error, "unknown address answers with an error");
    write_register(16'h002C, 32'h0);
    read_register(16'h002C, word, error);
    check(word[0], "a write to a status register changes nothing");
    check(core_starve_limit == STARVE_W'(STARVE_LIMIT_DEFAULT) && core_width_next == COORD_W'(HALO_WIDTH_DEFAULT),
          "core copies hold the reset values");

    // link enables and forced retrains
    read_register(16'h0024, word, error);
    check(word == 32'h3F && !error && link_enable == 6'h3F, "link_enable resets to every face enabled");
    write_register(16'h0024, 32'h2D);
    read_register(16'h0024, word, error);
    check(word == 32'h2D && link_enable == 6'h2D, "link_enable follows its register");
    for (int face = 0; face < FACES; face++) retrain_pulses[face] = 0;
    retrain_long = 0;
    write_register(16'h0028, 32'h3F);
    #200_000;
    check(retrain_pulses[0] == 1 && retrain_pulses[1] == 0 && retrain_pulses[2] == 1
          && retrain_pulses[3] == 1 && retrain_pulses[4] == 0 && retrain_pulses[5] == 1 && !retrain_long,
          "a retrain write pulses each enabled face once for one cycle");
    read_register(16'h0028, word, error);
    check(word == 32'd0 && !error, "link_retrain reads zero");
    write_register(16'h0024, 32'h3F);

    // width staging
    write_register(16'h0008, 32'd500_000);
    write_register(16'h000C, 32'd3);
    write_register(16'h0010, 32'd1);
    #1_000_000;
    check(core_width_next == 24'd500_000 && core_width_step == 16'd3 && core_width_armed,
          "width settings reach core");
    begin_step(16'd3, 24'd500_000);
    #1_000_000;
    read_register(16'h0010, word, error);
    check(word == 32'd0 && !core_width_armed, "armed clears when its step begins");
    read_register(16'h0014, word, error);
    check(word == 32'd500_000, "width_active shows the width of the step begun");
    send_trailer(16'd3);
    #1_000_000;

    // An unarmed write during an open step leaves width_active alone, and an
    // arm for a step already begun waits for that step number again.
    begin_step(16'd4, 24'd500_000);
    #500_000;
    write_register(16'h0008, 32'd600_000);
    write_register(16'h000C, 32'd4);
    #500_000;
    check(!core_width_armed && core_width_next == 24'd600_000, "unarmed width reaches core unarmed");
    write_register(16'h0010, 32'd1);
    send_trailer(16'd4);
    #1_000_000;
    begin_step(16'd5, 24'd500_000);
    #1_000_000;
    read_register(16'h0010, word, error);
    check(word == 32'd1 && core_width_armed, "an arm for a step already begun stays armed");
    read_register(16'h0014, word, error);
    check(word == 32'd500_000, "width_active keeps the width in use");
    write_register(16'h0010, 32'd0);
    write_register(16'h0008, 32'd500_000);
    send_trailer(16'd5);
    #1_000_000;

    // watchdog
    write_register(16'h0018, 32'd10);
    begin_step(16'd5, 24'd500_000);
    start_time = $time;
    check(step_open && step_open_number == 16'd5, "core sees step 5 open");
    #12_000_000;
    check(timeouts_seen == 1 && last_timeout_step == 16'd5, "watchdog closes step 5");
    check(last_timeout_time - start_time >= 10_000_000 && last_timeout_time - start_time <= 10_300_000,
          $sformatf("watchdog fires 10 us after the begin (%0t ps)", last_timeout_time - start_time));
    send_trailer(16'd5);
    #1_000_000;
    check(!trailer_pending && !step_open, "trailer closes step 5");

    begin_step(16'd6, 24'd500_000);
    #3_000_000;
    send_trailer(16'd6);
    #10_000_000;
    check(timeouts_seen == 1, "no watchdog close for a step whose trailer came in time");

    // a lost-step trailer forces a close of its step at once
    begin_step(16'd40, 24'd500_000);
    #1_000_000;
    timeouts_before = timeout_count;
    send_trailer(16'd40, 1'b1);
    #1_000_000;
    check(timeouts_seen == 2 && last_timeout_step == 16'd40, "lost-step trailer forces a close of step 40");
    check(timeout_count == timeouts_before + 16'd1 && !trailer_pending && !step_open,
          "the lost step's close is counted and the step is closed");
    #10_000_000;
    check(timeouts_seen == 2, "no watchdog close after the lost-step trailer");

    // core reset with a trailer owed
    begin_step(16'd7, 24'd500_000);
    #1_000_000;
    write_register(16'h0020, 32'(1 << HOLD_CORE));
    #1_000_000;
    check(core_rst && !sclk_l_rst && !cd_rx_rst && !ctrl_rst, "core held in reset alone");
    check(trailer_pending && open_step == 16'd7, "ctrl keeps step 7 and its owed trailer");
    write_register(16'h0020, 32'h0);
    `WAIT_UNTIL(!core_rst, 1_000_000, "core leaves reset");
    #1_000_000;
    check(recovers_seen == 1 && last_recover_step == 16'd7, "recover for step 7 after the core reset");
    send_trailer(16'd7);
    #1_000_000;
    check(!trailer_pending, "broken trailer clears the owed step");
    check(core_starve_limit == STARVE_W'(STARVE_LIMIT_DEFAULT) && core_width_next == 24'd500_000,
          "core settings survive the core reset");

    // each domain alone
    hold_alone(HOLD_CORE,   "core");
    hold_alone(HOLD_CD_RX,  "cd_rx");
    hold_alone(HOLD_SCLK_L, "sclk_l");
    hold_alone(HOLD_SCLK_R, "sclk_r");
    hold_alone(HOLD_RGMII,  "rgmii");
    check(recovers_seen == 1, "no recover when no trailer is owed");

    // short loss of the left reference
    $display("tb_supervisor: left reference stopped for 40 us");
    resets_before = '{core_resets, ctrl_resets, sclk_r_resets, pll_resets_l, pll_resets_r};
    edges_start = sclk_r_edges;
    ref_l_run = 1'b0;
    loss_time = $time;
    `WAIT_UNTIL(!reference_present_l, 3_000_000, "left reference loss seen within 3 us");
    `WAIT_UNTIL(sclk_l_rst && eclk_stop_l && divider_reset_l, 1_000_000,
                "left edge clock stopped, divider and sclk_l in reset at once");
    begin_step(16'd8, 24'd500_000);
    #1_000_000;
    check(step_open, "core still opens steps without the reference");
    send_trailer(16'd8);

    // watch the left clocks until the reference returns
    clocks_held = 1'b1;
    while ($time - loss_time < 40_000_000) begin
      @(posedge ctrl_clk);
      clocks_held &= sclk_l_rst === 1'b1 && eclk_stop_l === 1'b1 && divider_reset_l === 1'b1;
    end
    check(clocks_held, "sclk_l in reset while the reference is missing");
    check(!core_rst && !ctrl_rst && !sclk_r_rst && reference_present_r
          && core_resets == resets_before[0] && ctrl_resets == resets_before[1]
          && sclk_r_resets == resets_before[2] && sclk_r_edges - edges_start > 5_000,
          "core, ctrl and the right side keep running");

    // return of the reference
    ref_l_run = 1'b1;
    return_time = $time;
    `WAIT_UNTIL(!sclk_l_rst, 500_000_000, "left side back after the short reference loss");
    check(in_window(sclk_l_release, return_time, 2 * MONITOR_WINDOW, SHORT_LOSS_BOUND),
          $sformatf("sclk_l back 40.96 to %0.2f us after the reference returns (%s)",
                    SHORT_LOSS_BOUND / 1.0e6, after(sclk_l_release, return_time)));
    edges_start = sclk_l_edges;
    #10_000_000;
    check(sclk_l_edges - edges_start >= 1499 && sclk_l_edges - edges_start <= 1501,
          $sformatf("sclk_l runs at 150 MHz after the return (%0d edges in 10 us)", sclk_l_edges - edges_start));
    check(pll_resets_l == resets_before[3] && pll_resets_r == resets_before[4],
          "no link PLL RST for a short reference loss");

    // A left PLL that locks again only after its reset, set at the loss
    $display("tb_supervisor: left reference stopped, and its PLL needs a reset to lock");
    resets_before = '{core_resets, ctrl_resets, sclk_r_resets, pll_resets_l, pll_resets_r};
    releases_before = sclk_l_releases;
    ref_l_run = 1'b0;
    clocks.pll_left.needs_reset = 1'b1;
    loss_time = $time;
    `WAIT_UNTIL(!reference_present_l && sclk_l_rst, 3_000_000, "left reference loss seen again");
    while ($time - loss_time < 40_000_000) @(posedge ctrl_clk);
    ref_l_run = 1'b1;
    return_time = $time;
    `WAIT_UNTIL(reference_present_l, REFERENCE_CHECK_MAX + SYNC_MARGIN,
                $sformatf("left reference present within 62 us of its return (%0.2f us)",
                          ($time - return_time) / 1.0e6));

    // no reset within the wait, then one
    `WAIT_UNTIL(link_pll_reset_l, 2_000_000_000, "left link PLL reset once the wait runs out");
    check(pll_resets_l - resets_before[3] == 1 && in_window(pll_reset_rise_l, present_rise_l, LOCK_WAIT, '1),
          $sformatf("no left link PLL RST within the 300 us wait (RST %s after present)",
                    after(pll_reset_rise_l, present_rise_l)));
    check(in_window(pll_reset_rise_l, present_rise_l, 0, RESET_AFTER_WAIT_BOUND),
          $sformatf("left link PLL RST by %0.2f us after present (%s)",
                    RESET_AFTER_WAIT_BOUND / 1.0e6, after(pll_reset_rise_l, present_rise_l)));
    check(!link_lock_l && sclk_l_releases == releases_before,
          "left PLL unlocked and sclk_l held in reset through the wait");
    `WAIT_UNTIL(!link_pll_reset_l, 2_000_000_000, "left link PLL reset released");
    check(in_window(pll_reset_fall_l, pll_reset_rise_l, PLL_RESET_HOLD, PLL_RESET_HOLD + SYNC_MARGIN),
          $sformatf("left link PLL RST held 1.02 ms with the reference present (%s)",
                    after(pll_reset_fall_l, pll_reset_rise_l)));
    `WAIT_UNTIL(!sclk_l_rst, 100_000_000, "left side back after its PLL reset");
    check(in_window(sclk_l_release, pll_reset_fall_l, 0, BACK_AFTER_RESET_BOUND),
          $sformatf("sclk_l back within %0.2f us of RST falling (%s, %s after the reference returned)",
                    BACK_AFTER_RESET_BOUND / 1.0e6, after(sclk_l_release, pll_reset_fall_l),
                    after(sclk_l_release, return_time)));
    check(pll_resets_r == resets_before[4] && !sclk_r_rst && core_resets == resets_before[0]
          && ctrl_resets == resets_before[1] && sclk_r_resets == resets_before[2],
          "the right side, core and ctrl untouched by the left PLL reset");

    // reset of ctrl alone with both link PLLs locked
    $display("tb_supervisor: reset of ctrl alone, both link PLLs locked");
    #10_000_000;
    resets_before = '{core_resets, ctrl_resets, sclk_r_resets, pll_resets_l, pll_resets_r};
    drops_before = '{lock_drops_l, lock_drops_r};
    force dut.ctrl_reset.arst = 1'b1;
    #2_000_000;
    check(ctrl_rst && sclk_l_rst && sclk_r_rst && !link_clocks_up_l && !link_clocks_up_r,
          "a reset of ctrl stops both sides' clocks");
    release dut.ctrl_reset.arst;
    `WAIT_UNTIL(!ctrl_rst, 1_000_000, "ctrl leaves reset");
    `WAIT_UNTIL(!sclk_l_rst && !sclk_r_rst, 500_000_000, "both sides back after the reset of ctrl");
    check(in_window(sclk_l_release, ctrl_release, CTRL_RESTART_MIN, CTRL_RESTART_BOUND),
          $sformatf("sclk_l back 40.96 to %0.2f us after ctrl leaves reset (%s)",
                    CTRL_RESTART_BOUND / 1.0e6, after(sclk_l_release, ctrl_release)));
    check(in_window(sclk_r_release, ctrl_release, CTRL_RESTART_MIN, CTRL_RESTART_BOUND),
          $sformatf("sclk_r back 40.96 to %0.2f us after ctrl leaves reset (%s)",
                    CTRL_RESTART_BOUND / 1.0e6, after(sclk_r_release, ctrl_release)));
    #10_000_000;
    check(pll_resets_l == resets_before[3] && pll_resets_r == resets_before[4],
          "no link PLL RST at a reset of ctrl");
    check(lock_drops_l == drops_before[0] && lock_drops_r == drops_before[1] && core_resets == resets_before[0],
          "both link PLLs keep their lock and core keeps running through the reset of ctrl");

    // PLL_C loss in the middle of a left PLL reset
    $display("tb_supervisor: left PLL loses lock and needs a reset, PLL_C lost during the RST pulse");
    resets_before = '{core_resets, ctrl_resets, sclk_r_resets, pll_resets_l, pll_resets_r};
    clocks.pll_left.needs_reset = 1'b1;
    `WAIT_UNTIL(!link_lock_l, 1_000_000, "left PLL loses lock");
    `WAIT_UNTIL(sclk_l_rst && eclk_stop_l && divider_reset_l, 1_000_000,
                "left clocks stop at once when LOCK drops");
    `WAIT_UNTIL(link_pll_reset_l, 2_000_000_000, "left link PLL reset after the LOCK drop");
    check(in_window(pll_reset_rise_l, lock_fall_l, LOCK_WAIT, RESET_AFTER_WAIT_BOUND),
          $sformatf("left link PLL RST 300 to %0.2f us after LOCK drops (%s)",
                    RESET_AFTER_WAIT_BOUND / 1.0e6, after(pll_reset_rise_l, lock_fall_l)));
    #200_000_000;

    // stop the oscillator for 5 us
    osc_run = 1'b0;
    #5_000_000;
    check(ctrl_rst && core_rst && link_pll_reset_l && !link_pll_reset_r,
          "PLL_C loss resets ctrl, and the left RST pulse carries on");
    osc_run = 1'b1;
    `WAIT_UNTIL(!ctrl_rst, 5_000_000, "ctrl leaves reset once PLL_C locks again");
    `WAIT_UNTIL(!sclk_r_rst, 500_000_000, "right side back after the PLL_C loss");
    check(in_window(sclk_r_release, ctrl_release, CTRL_RESTART_MIN, CTRL_RESTART_BOUND),
          $sformatf("sclk_r back 40.96 to %0.2f us after ctrl leaves reset at the end of the PLL_C loss (%s)",
                    CTRL_RESTART_BOUND / 1.0e6, after(sclk_r_release, ctrl_release)));
    `WAIT_UNTIL(!link_pll_reset_l, 2_000_000_000, "left link PLL reset released after the PLL_C loss");
    check(in_window(pll_reset_fall_l, ctrl_release, PLL_RESET_HOLD, PLL_RESET_HOLD + SYNC_MARGIN),
          $sformatf("left RST held 1.02 ms from the release of ctrl's reset (%s, pulse %s)",
                    after(pll_reset_fall_l, ctrl_release), after(pll_reset_fall_l, pll_reset_rise_l)));
    check(pll_resets_l - resets_before[3] == 1 && pll_resets_r == resets_before[4],
          "the reset of ctrl neither cuts nor starts a link PLL RST pulse");
    `WAIT_UNTIL(!sclk_l_rst, 100_000_000, "left side back after the PLL reset that ctrl's reset met");
    check(in_window(sclk_l_release, pll_reset_fall_l, 0, BACK_AFTER_RESET_BOUND),
          $sformatf("sclk_l back within %0.2f us of RST falling after the PLL_C loss (%s)",
                    BACK_AFTER_RESET_BOUND / 1.0e6, after(sclk_l_release, pll_reset_fall_l)));

    if (errors == 0) begin
      $display("tb_supervisor: PASSED");
      $finish;
    end else begin
      $display("tb_supervisor: FAILED with %0d errors", errors);
      $fatal(1, "tb_supervisor failed");
    end
  end

  // stop a hung run
  initial begin
    #6_000_000_000;
    $display("tb_supervisor: FAILED, time limit");
    $fatal(1, "time limit");
  end

endmodule
